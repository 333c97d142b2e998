SRG floorplan
=============

The ``srg`` block is a rectangle of 279.288 x 186.300 um. The upstream port is on the west edge, the four downstream ports are on the east edge, and the register, clock, reset and scan pins are on the north edge. Data flows from west to east. Each stream owns a horizontal stripe about 46 um high, stream 0 at the north, so its port on the east edge sits at the end of its own data path. The twelve macros stand upright in two groups between x = 99 and 224 um, one hung from the top edge of the core for streams 0 and 1 and one standing on its bottom edge for streams 2 and 3, with a band of logic between them. West of the groups lie the demultiplexer and the unpackers, and east of them the rate loops, the reframers and the port registers.

The floorplan script (``flow/srg/floorplan.tcl``) computes every size below from the synthesized netlist and the macro LEFs, and prints the results in the floorplan log. Measured figures come from run C unless they say otherwise, and each names its log or database. Run C is the RTL of commit 0570299 on this floorplan, with 79,873 cells and 21,671 flip-flops at synthesis (``build/srg/synth.stat``) and its logs in ``build/srg/logs/``. The rest are estimates and are marked as such. Both macros have only a typical Liberty view, so every power and timing figure that involves them is an estimate as well.

Die and outline
---------------

The outline is a 3:2 rectangle at 50% utilization of the die, counting cells and macros. The floorplan stage takes the cell area from the synthesized netlist and counts every flip-flop at the area of its scan cell, so the outline already holds the scan flip-flops that are swapped in after it. The die was fixed at RTL freeze (c88e331) from the W = 8 netlist of that time, which had 22,619 flip-flops against the 14,000 that the plan estimated, every one of them a DFFHQNx1. The floorplan script now holds it in ``die_size``.

.. list-table::
   :header-rows: 1

   * - Item
     - Working
     - Area (um2)
   * - Scan flip-flops
     - 22,619 SDFHx1 at 1.35 x 0.27 = 0.3645 um2
     - 8,245
   * - Other cells
     - 11,990 um2 synthesized, less 22,619 DFFHQNx1 at 1.08 x 0.27 = 0.2916 um2 (6,596 um2)
     - 5,394
   * - Cells with scan, as the floorplan log printed it
     -
     - 13,639
   * - Line-buffer banks
     - 8 x 16.72 x 84.0
     - 11,236
   * - Packet buffers
     - 4 x 8.36 x 33.6
     - 1,124
   * - Cells and macros
     -
     - 25,998
   * - Die at 50%
     - 51,996 um2 at 3:2 is 279.27 x 186.18 um
     -

The script rounds the core up to whole sites across (0.054 um) and to an even number of rows (0.27 um each), so that the rails at both ends of the core belong to the same net. The core is 5,132 sites by 682 rows, 277.128 x 184.140 um, and with a 1.08 um margin on every side the die is 279.288 x 186.300 um. The margin is four rows rather than 1 um because the M2 rail tracks repeat every 0.27 um from the die origin and the core origin must lie on one of them.

Run C's netlist is a little smaller than the one the die was fixed for. The floorplan log counts its cells at 13,628 um2 with scan, which fills 49.9% of the die with the macros. Global placement removes the 7,652 buffers that synthesis leaves in the netlist (``global_place.log``), and after detailed placement the block holds 76,242 cells in 13,566 um2 (``place.log``). ``scripts/check_floorplan.py`` reads 49.5% utilization of the die on run C's global placement database.

Stripes and bands
-----------------

The core is 184.14 um high, so each stripe would be 46.035 um. The script puts the stripe edges on the row grid, which gives the outer stripes 46.17 um and the inner ones 45.90 um.

.. list-table::
   :header-rows: 1

   * - Stripe
     - y (um)
     - Height (um)
   * - Stream 0
     - 139.05 to 185.22
     - 46.17
   * - Stream 1
     - 93.15 to 139.05
     - 45.90
   * - Stream 2
     - 47.25 to 93.15
     - 45.90
   * - Stream 3
     - 1.08 to 47.25
     - 46.17

From west to east every stripe crosses the demultiplexer column, its own unpacker, the macro group and its own rate loop and reframer. The macro group holds four banks and the packet buffers side by side. In each group a stream's bank 0 and bank 1 face each other across a channel that holds the stream's line buffer. Streams 0 and 2 take the west pair of banks, streams 1 and 3 the east pair, and the four packet buffers stand in one column at the east end of the groups. The width of these parts gives the die a floor of its own:

.. list-table::
   :header-rows: 1

   * - Part, west to east
     - Width (um)
     - Placed x (um)
   * - Core margin
     - 1.08
     - 0 to 1.08
   * - Demultiplexer column
     - 30.0
     - 1.08 to 31.08
   * - Unpackers, and the registers block in stream 0's stripe
     - 68.0
     - 31.08 to 99.08
   * - Bank 0 of streams 0 and 2
     - 16.72
     - 99.080 to 115.800
   * - Channel, line buffer of streams 0 and 2
     - 24.0
     - 115.800 to 139.824
   * - Bank 1 of streams 0 and 2
     - 16.72
     - 139.824 to 156.544
   * - Gap between macros
     - 1.0
     -
   * - Bank 0 of streams 1 and 3
     - 16.72
     - 157.544 to 174.264
   * - Channel, line buffer of streams 1 and 3
     - 24.0
     - 174.264 to 198.240
   * - Bank 1 of streams 1 and 3
     - 16.72
     - 198.240 to 214.960
   * - Gap between macros
     - 1.0
     -
   * - Packet buffers
     - 8.36
     - 215.968 to 224.328
   * - Core margin
     - 1.08
     -
   * - Floor
     - 225.40
     -

The floorplan log prints the floor as 225.4 um. The die is 279.288 um wide because of its area, which leaves 53.9 um of core east of the packet buffers (x 224.33 to 278.21) for the rate loops, the reframers and the port registers. Every macro keeps a halo of 2.0 um east and west and 1.35 um (five rows) north and south, where the script cuts the rows. The 1 um gaps lie inside the halos, and each channel keeps 20 um of rows between its banks.

A bank is 84 um tall, so a group covers most of both of its stripes over its width. The north group hangs from the top of the core (y 101.18 to 185.18) and the south group stands on its bottom (y 1.10 to 85.10). Between them lies a middle band 16.08 um high (y 85.10 to 101.18), with 13.38 um of rows inside the halos, that runs across the whole core. It carries the stripe edge between streams 1 and 2 and gives wires between the west and east parts a path on every layer. No guide covers the part of it between the groups (see the units below).

The floorplan log places the macros as follows. The positions are lower-left corners in um.

.. list-table::
   :header-rows: 1

   * - Stream
     - Bank 0, MY
     - Bank 1, R0
     - Packet buffer, MY
   * - 0
     - 99.080, 101.184
     - 139.824, 101.184
     - 215.968, 151.584
   * - 1
     - 157.544, 101.184
     - 198.240, 101.184
     - 215.968, 101.184
   * - 2
     - 99.080, 1.104
     - 139.824, 1.104
     - 215.968, 51.504
   * - 3
     - 157.544, 1.104
     - 198.240, 1.104
     - 215.968, 1.104

In each group the packet buffer of the outer stream lies at the core edge and that of the inner stream at the group's inner edge, so each packet buffer (33.6 um tall) stands in its own stream's stripe beside its reframer. Each macro is moved from its nominal place by less than one 0.048 um step to put its pins on tracks (see below). That is why the north group hangs 36 nm below the top of the core (185.22 um) and the south group stands 24 nm above its bottom (1.08 um).

Macro orientation
-----------------

ASAP7 is a FinFET kit, so the fins and gates of the whole die run in one direction. A macro may be mirrored or turned by 180 degrees (R0, R180, MX or MY), but never turned by 90 degrees. We use two of these orientations, R0 for every bank 1 and MY for every bank 0 and every packet buffer.

Both macros have every signal pin on one long edge, in M4. In the kit's own orientation (R0) a bank is 16.72 um wide and 84 um tall with its pins on the west edge. Read data fills the lowest 37 um of that edge, with ``rd_out[0]`` at the bottom. Write data fills the next 37 um, and the address, write enable, chip enable and clock take the top 5 um. The packet buffer keeps the same order within 33.6 um, with read data at the bottom, then write data, addresses, write mask, enables and its two clocks. MY mirrors the macro east to west, which puts the pins on the east edge in the same order from bottom to top.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Pin edge
     - Used for
   * - R0
     - west
     - bank 1 of every stream, facing its channel
   * - MY
     - east
     - bank 0 of every stream, facing its channel, and every packet buffer, facing the reframers

Both banks of a stream thus put their pins on the channel between them. The line buffer's control and the wrappers' registers sit in the channel, so the two banks' read data (2 x 128 bits) stay in it, and only the line buffer's head word crosses the rest of the group toward the reframer.

The M4 tracks (east-west) and the M5 tracks (north-south) both lie at 0.012 + 0.048n um. Every pin of a macro lies a whole number of 0.048 um steps from its ``rd_out[0]`` (``rdata_out[0]`` in a packet buffer), so the script moves each macro until that one pin sits on tracks, and every other pin then does too. The move is less than one step east, which puts the pin on an M5 track in x, and less than one step toward the middle of the core, which puts it on an M4 track in y. For example, stream 0's bank 0 would hang from y = 101.22 um. It is moved 36 nm down to 101.184 um, which puts ``rd_out[0]`` at (115.788, 101.244) um, on M5 track 2,412 and M4 track 2,109.

Each macro's first VSS rail ends 24 nm from ``rd_out[0]`` (``rdata_out[0]``), where the kit's M4 rule asks 72 nm beside metal wider than 25 nm, so a wire or via on that pin would break it. The flow's copies of the macro abstracts start that one rail 72 nm later (``flow/stages/kit.tcl``), with every pin and every other shape unchanged. Pin access in run C's global route then found an access point for every macro pin (``macroNoAp = 0`` in ``global_route.log``).

The floorplan stage fails if a macro is not upright or its ``rd_out[0]`` is not on the edge that faces its logic, east for bank 0 and the packet buffer and west for bank 1. ``scripts/check_floorplan.py`` checks the placed database again in ``make ci``. It fails a macro that is not upright, whose ``rd_out[0]`` is on the wrong edge or off its M5 or M4 track, or that overlaps another macro, leaves the core or is not fixed. Its failing case (``tests/cases/floorplan_r90.tcl``, run by ``make check-floorplan-case``) turns stream 0's bank 0 R90 in place on a copy of the global placement database, and the check must fail on it. On run C's global placement the check passes, and on the R90 copy it reports eight failures, among them these:

::

   FAIL check_floorplan: g_stream[0].u_line_buffer.u_bank0.u_macro is R90, not upright (R0, R180, MX or MY)
   FAIL check_floorplan: g_stream[0].u_line_buffer.u_bank0.u_macro has rd_out[0] at 183.0200 101.1960 um, off the M5 and M4 tracks

Demultiplexer column and units
------------------------------

The demultiplexer takes the west 30 um of the die over its full height. Its input register sits at the west pins, its lookup stage near the middle of the edge, and its four per-stream output registers at the west end of each stripe. Inside each stripe the units follow the data. The unpacker takes the part of the stripe west of the macro group. The line buffer sits in its channel, which spans both stripes of its group, with the wrappers' registers at the macro pins. The rate loop and the reframer take the part of the stripe east of the group, beside the port. The registers block shares the west part of stream 0's stripe with stream 0's unpacker, under the AXI pins.

These regions are placement guides. The script builds one for each unit from the instance scopes that synthesis records (``build/srg/synth.scopes``). Its members are the unit's named cells, that is its flip-flops and clock gates. Combinational cells lose their scope in flat synthesis and follow their registers. The demultiplexer's per-stream output registers are found from the data flow, as the demultiplexer flip-flops whose fan-out reaches the registers of one stream alone (136 per stream at W = 8).

The global placer honours a region only as an exclusive fence. The guides are therefore suggested regions, and we make them act by temporary nets. The free scan inputs of each guide's flip-flops are tied, eight to a net, to four fixed anchor cells at the guide's corners, so a member inside its guide feels no pull and one outside is drawn back. The nets are kept from the placer's timing repair and removed before the scan chains are stitched. No hard fence is set.

The table gives each guide as the floorplan log prints it, and the share of its members that lie inside it on run C's global placement database (``build/srg/global_place.odb``, seed 1). Detailed placement moves the shares by less than three points.

.. list-table::
   :header-rows: 1

   * - Guide
     - x (um)
     - y (um)
     - Members
     - Inside, streams 0 / 1 / 2 / 3
   * - Unpacker
     - 31.1 to 99.1
     - the stream's stripe
     - 2,616 each
     - 45% / 39% / 63% / 58%
   * - Line buffer
     - 115.8 to 139.8 (streams 0, 2), 174.2 to 198.2 (streams 1, 3)
     - 101.2 to 185.2 (north), 1.1 to 85.1 (south)
     - 1,325 each
     - 69% / 45% / 91% / 45%
   * - Rate loop
     - 224.3 to 278.2
     - the stream's stripe
     - 316 each
     - 4% / 36% / 10% / 2%
   * - Reframer
     - 224.3 to 278.2
     - the stream's stripe
     - 759 each, 760 in stream 1
     - 67% / 86% / 67% / 83%
   * - Registers
     - 31.1 to 99.1
     - 139.1 to 185.2
     - 1,157
     - 13%
   * - Demultiplexer column
     - 1.1 to 31.1
     - 1.1 to 185.2
     - 349
     - 40%
   * - Demultiplexer output
     - 1.1 to 41.1
     - the stream's stripe
     - 136 each
     - 27% / 100% / 100% / 64%

The reframers and the west line buffers mostly keep to their guides. The line buffers of the east channels lean toward the packet buffers and the reframers (mean x 220.2 and 212.2 um). The rate loops do not stay in their guides. Their mean positions are (91.9, 142.8), (228.2, 92.7), (190.2, 92.9) and (158.2, 88.9) um, so three of the four sit west of their guides, two of them in the middle band between the groups. The registers block settles in the west part (mean x 77.6 um, y 117.1 um), in stream 1's stripe and about 69 um below the AXI pins. The AXI budgets below leave 720 to 800 ps for that wire, so it is not fenced.

Every macro input needs about 50 ps of hold at every corner. A bank has 138 inputs and a packet buffer 144, so there are 8 x 138 + 4 x 144 = 1,680 of them. The channel in front of the bank pins and the rows east of the packet buffers keep room for a few hold buffers on each.

Pins
----

Every signal pin is on M4 or M5. The west and east pins are on M4, which carries no supply strap outside the macros, rather than on M6, which carries the grid's east-west straps every 5.4 um. The north pins are on M5 tracks moved clear of the grid's M5 straps, so each signal leaves its pin straight into the core. Positions below are from run C's floorplan database.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Side
     - Layer
     - Place and order
   * - Upstream
     - 146
     - west
     - M4
     - spread over the core height at about 1.26 um, symbol 0 northmost, each symbol's eight data bits followed by its K flag, ``up_valid`` and ``up_ready`` between symbols 7 and 8 (y 93.8 and 92.5 um)
   * - Downstream N
     - 38 each
     - east
     - M4
     - centred on stream N's stripe at 1.152 um, lane 0 northmost, each lane's eight data bits followed by its K flag, then ``dnN_valid`` and ``dnN_ready``
   * - AXI4-Lite
     - 106
     - north
     - M5
     - from x = 33.1 to 89.8 um, west of the macro groups over the registers block, by channel (AW, W, B, AR, R)
   * - Clocks and resets
     - 4
     - north
     - M5
     - at the centre, 2 um apart from x = 136.8 um, ``core_rst_n``, ``core_clk``, ``cfg_clk``, ``cfg_rst_n``
   * - Scan
     - 17
     - north
     - M5
     - from x = 145.8 to 162.4 um, ``scan_en`` then ``scan_in[i]`` beside ``scan_out[i]``, 1 um apart
   * - VDD, VSS
     - 28 each
     - top
     - M7
     - the M7 straps of the power grid

In run C, synthesis merged the four streams' identical ``dn_valid`` registers into one (``g_stream[1].u_reframer.u_skid.dn_valid``), which then drives all four ``dnN_valid`` pins along the east edge. This is left for the next synthesis (``runs/upright_floorplan.rst``).

Congestion and routing reserve
------------------------------

Over a macro group M6 is the only layer on which signals can cross east to west, because the macros block M1 to M4 and both M5 and M7 run north to south. The floorplan is drawn around that. The first upright floorplan had 16 um channels, guides over whole stripes and macro M6 straps every 2.7 um, and its global route did not converge (run A, ``runs/upright_floorplan.rst``). The overflow lay almost all on M6 at x = 180 to 200 um, over the east banks and the packet buffers, where the macro grid took a quarter of M6. Three changes followed. The channels are now 24 um wide, the guides give each unit its own part of the stripe, and the macro grid keeps the core's M6 pitch of 5.4 um. The global route stage (``flow/stages/global_route.tcl``) keeps a quarter of M2 to M4 in reserve and a fifth of M5 to M7, where it kept 0.35 before.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Channel
     - Macro M6 pitch
     - M5 to M7 reserve
     - Overflow
   * - A, global route stage
     - c88e331
     - 16 um
     - 2.7 um
     - 0.35
     - 80 after 50 rounds (1,479 after two), stopped with GRT-0116
   * - trial, two rounds
     - c88e331
     - 24 um
     - 5.4 um
     - 0.35
     - 502
   * - C, global route stage
     - 0570299
     - 24 um
     - 5.4 um
     - 0.20
     - 0

Run C's global route converged after ten extra rounds. Its report (``global_route.log``) shows M6 at a quarter of its derated capacity:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              965125        377713           39.14%             0 /  0 /  0
   M4             1047841        240564           22.96%             0 /  0 /  0
   M5             1139706         89420            7.85%             0 /  0 /  0
   M6              975631        245905           25.20%             0 /  0 /  0
   Total          6447523       1340460           20.79%             0 /  0 /  0

The total wire is 952,471 um. Run C's detailed route stopped in track assignment with a segmentation fault (signal 11 in ``FlexTAWorker::initFixedObjs``, ``detail_route.log``), so no routed figures exist yet for this floorplan.

Power grid
----------

Signals and supply share M1 to M7. The block's VDD and VSS pins are its M7 straps, 28 per net, each running the full height of the core. The top level feeds VDD and VSS at these straps, and they are the IR feed points. Sign-off's drop check feeds each net over its block pins on their highest layer, which is the whole length of every M7 strap, so the block's drop is counted from the straps down to the cell and macro rails. The top level must therefore feed the straps along their length. Fed only at the north and south edges, each VDD strap would carry 198 / 28 = 7.1 mA of the current estimated below and drop about 120 mV at its middle (0.401 / 0.544 = 0.74 ohm/um over 184 um, estimate).

The grid as built by ``flow/srg/power.tcl``, from run C's floorplan database:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Where
   * - M1, M2
     - east-west
     - 0.018
     - 0.54, on every row edge
     - cell rows
   * - M4
     - east-west
     - 0.096, the macros' own rails, VDD and VSS 0.384 apart
     - 0.768
     - inside the macros
   * - M5
     - north-south
     - 0.12, VDD and VSS 0.072 apart
     - 5.4
     - core
   * - M5
     - north-south
     - 0.12, VDD and VSS 0.072 apart
     - 2.7
     - over the macros
   * - M6
     - east-west
     - 0.288, VDD and VSS 0.096 apart
     - 5.4
     - core and over the macros
   * - M7
     - north-south
     - 0.544, VDD and VSS 0.544 apart
     - 10, 28 pairs, full height
     - whole die, block pins

Upright, a macro's M4 rails run east to west, across the M5 straps. Each macro gets a grid of its own, with pairs of M5 straps every 2.7 um that cross all of its rails, and every crossing is tied by a V4 via. In a bank the straps lie between 0.94 um from the west edge and 1.97 um from the east edge, so none lands on a pin edge. Each of a bank's 109 VDD and 110 VSS rails meets six straps of its net, and each of a packet buffer's 44 rails of a net meets three, except where a VSS strap is missing. The first VSS strap, 0.94 um from the west edge, is missing in every packet buffer and in bank 0 of streams 1 and 3, which are the macros that stand 1 um east of another macro. Their VSS rails are fed by the straps that remain, two per rail in a packet buffer.

Over the macros the M6 straps keep the core's pitch of 5.4 um, because M6 carries every signal that crosses a group east to west (see the congestion section above). They take 10.7% of M6 there, as in the core. The macro grid's M6 straps stay within the macro and its halo and do not join the core's, which lie on other rows, so a macro is fed only through the M7 straps that cross it. A bank is crossed by one or two M7 straps of each net. A packet buffer is crossed by one of each, at its east end (VSS at x = 222.78 um, VDD at 223.87 um).

The floorplan log warns of 28 M6-M7 crossings on VDD that got no via (PDN-0110), at x = 213.89 um over bank 1 of streams 1 and 3. There the macro grid's M6 straps end 8 nm inside the M7 strap, so the VDD M6 straps of those two banks reach only one M7 strap each.

The M7 straps repeat every 10 um over the whole die. One grid cannot change its pitch by band, and extra M7 straps added in a macro grid cut the full-height pins and broke ``check_power_grid``. At the tool's default cut pitch, the V6 arrays between M6 and M7 stand 34 nm apart against the deck's 45 nm, so every M6-M7 connection, in the core grid and in each macro grid, sets a cut pitch of 0.078 um, which leaves 46 nm.

The vias at each crossing, as built:

.. list-table::
   :header-rows: 1

   * - Connection
     - Cuts per crossing
   * - M2 to M5, core
     - 3 on V2, 2 on V3, 2 on V4
   * - M4 rail to M5, macros
     - 2 on V4
   * - M5 to M6
     - 2 on V5
   * - M6 to M7
     - 4 x 7 = 28 on V6

The supply takes 2 x 0.544 um of every 10 um of M7 (10.9%) and 2 x 0.288 um of every 5.4 um of M6 (10.7%), so most M6 and M7 tracks stay free for the signals that cross the stripes and the groups. ``check_power_grid`` finds every shape of VDD and VSS connected at the end of the floorplan and placement stages (``make floorplan``, ``make place``), and the flow fails if it does not. In run C it found them connected at the floorplan, detailed placement and global route stages (PSM-0040 in their logs).

Current
~~~~~~~

We size the grid for the macros' full clock power, as if no macro clock were gated, because the saving from gating depends on traffic. The macros' Liberty views charge 1.345 pJ on every clock edge, rising and falling, so an ungated clock pin costs 2 x 1.345 pJ x 1 GHz = 2.69 mW. A bank has one clock pin and a packet buffer has two (``rclk`` and ``wclk``). Sign-off adds 3.0 mW per bank and 1.2 mW per packet buffer on top of the Liberty power, and each macro leaks 0.13 mW.

The logic figure is an estimate. The plan put it at 42 mW for 14,000 flip-flops. Scaled by run C's 21,671 flip-flops it comes to about 65 mW.

.. list-table::
   :header-rows: 1

   * - Load
     - Each (mW)
     - Count
     - Total (mW)
   * - Bank, 2.69 + 3.0 + 0.13
     - 5.82
     - 8
     - 46.6
   * - Packet buffer, 2 x 2.69 + 1.2 + 0.13
     - 6.71
     - 4
     - 26.8
   * - Standard cells and clock tree, 42 x 21,671 / 14,000, estimate
     -
     - 76,242 placed in run C
     - about 65
   * - Block
     -
     -
     - about 138

Sign-off reads power and drop at the typical corner, where the supply is 0.7 V, so each rail carries 138 / 0.7 = 198 mA. The macros take 105 mA of it and the logic about 93 mA. Spread over the 35,982 um2 of cell rows in run C's floorplan database (2,467,868 sites), the logic draws 2.6 uA/um2 on average. We size for 5.5 uA/um2, about twice that, to allow for clusters of flip-flops and clock buffers (estimate). A bank draws 8.3 mA over 1,404 um2. A packet buffer draws 9.6 mA over only 281 um2, which is 34 uA/um2 and the densest load on the die. Sign-off's power and ir checks on run D's routed block and its workload read 54.1 mW in all and a worst static drop of 4.28 mV on VDD and 4.25 mV on VSS (0.61%), within the block's 7 mV (runs/signoff_first.rst). The estimate here assumes every macro clock running ungated and twice the mean logic density, and sign-off counts the macros only by their Liberty and ``power.macro_mw``, so the estimates below remain the design case for the grid.

Drop budget
~~~~~~~~~~~

The limit is 3% of the supply on each rail, which is 21 mV at 0.7 V. Drops add down the hierarchy, so the limit is shared between the top level, from its supply to our M7 straps, and the block, from the straps down to the cell and macro rails. We give the block 1% (7 mV) and leave 2% (14 mV) to the top level, which has to bring 198 mA per rail to our straps without any layer above M7. The block's own sign-off still runs at the specification's 3%.

The kit's technology LEF gives no layer resistance. We use the resistances of the ASAP7 platform's layer RC settings, which are given in ohms per um of a minimum-width wire, and multiply them by that width to get ohms per square. These are also the figures that sign-off's drop analysis uses for this kit.

.. list-table::
   :header-rows: 1

   * - Layer
     - Minimum width (um)
     - Ohm per um
     - Ohm per square
   * - M1
     - 0.018
     - 70.4
     - 1.268
   * - M2
     - 0.018
     - 46.2
     - 0.832
   * - M4
     - 0.024
     - 20.3
     - 0.487
   * - M5
     - 0.024
     - 19.3
     - 0.463
   * - M6
     - 0.032
     - 11.9
     - 0.380
   * - M7
     - 0.032
     - 12.5
     - 0.401

The same settings give 17.2 ohm per cut for V2 and V3, 11.8 for V4 and V5, and 8.2 for V6.

Each strap layer is a set of parallel lines, fed at a fixed spacing by the layer above. A line of r ohm per um that carries i A per um and is fed at both ends of a span L drops r x i x L^2 / 8 at the middle of the span, and r x i x L^2 / 2 at the far end if it is fed at one end only. A via carries everything that its crossing collects. The cut counts are those of the grid as built. Over the cell rows, at 5.5 uA/um2, this gives:

.. list-table::
   :header-rows: 1

   * - Segment
     - Working
     - Drop (mV)
   * - M1 and M2 rails
     - 27.9 ohm/um (70.4 and 46.2 in parallel), 5.5 x 0.54 = 2.97 uA/um, span 5.4 um
     - 0.30
   * - V2, V3, V4 to M5
     - 17.2 / 3 + 17.2 / 2 + 11.8 / 2 = 20.2 ohm, 5.5 x 0.54 x 5.4 = 16.0 uA
     - 0.32
   * - M5 strap
     - 0.463 / 0.12 = 3.86 ohm/um, 5.5 x 5.4 = 29.7 uA/um, span 5.4 um
     - 0.42
   * - V5 to M6
     - 5.9 ohm (two cuts), 5.5 x 5.4 x 5.4 = 160 uA
     - 0.95
   * - M6 strap
     - 0.380 / 0.288 = 1.32 ohm/um, 29.7 uA/um, span 10 um
     - 0.49
   * - V6 to M7
     - 0.29 ohm (28 cuts), 5.5 x 5.4 x 10 = 297 uA
     - 0.09
   * - Sum
     -
     - 2.6

This sum overstates the drop, because each segment's worst point lies in a different place. It stays under the block's 7 mV.

A packet buffer is fed from one M7 strap of each net at its east edge, so its M6 straps carry its current sideways across it. For VSS the worst point is the west end of a rail, 3.65 um from the first VSS strap that remains. At 34 uA/um2 the path from the M7 strap to that point gives:

.. list-table::
   :header-rows: 1

   * - Segment
     - Working
     - Drop (mV)
   * - M4 rail
     - 0.487 / 0.096 = 5.07 ohm/um, 9.6 mA / 44 rails / 8.26 um = 26 uA/um, fed at one end, 3.65 um to the rail's west end
     - 0.89
   * - V4 to M5
     - 5.9 ohm (two cuts), 26 uA/um x 5.00 um = 132 uA
     - 0.78
   * - M5 strap
     - 3.86 ohm/um, 132 uA every 0.768 um = 173 uA/um, span 5.4 um
     - 2.43
   * - V5 to M6
     - 5.9 ohm (two cuts), 173 uA/um x 5.4 um = 0.93 mA
     - 5.51
   * - M6 strap to the M7 strap
     - 1.32 ohm/um, 0.93 mA over 2.70 um, then 1.54 mA over 0.69 um
     - 4.73
   * - V6 to M7
     - 0.29 ohm (28 cuts), 9.6 mA x 5.4 / 33.6 = 1.54 mA
     - 0.45
   * - Sum
     -
     - 14.8

Here every segment lies on one path from the M7 strap to the end of a rail, so the terms do add. For VDD, whose three straps all remain, the same working gives 13.2 mV at its west strap, of which 8.3 mV is the M6 strap, because the VDD M7 strap lies at the buffer's east edge and the M6 strap carries three straps' current over 7 um. Both figures are about twice the block's 7 mV. They are estimates, with the full ungated macro clock power spread evenly over the buffer, until sign-off's ir check runs on the workload, and the largest terms are the two-cut V5 crossings and the M6 straps fed from one side. A bank draws a sixth of the packet buffer's density. The worst bank is bank 1 of stream 1 or 3, whose VDD M6 straps reach one M7 strap only, and the same working gives it about 3.6 mV (estimate).

Clock tree
----------

``core_clk`` and ``cfg_clk`` enter at the centre of the north edge. Each has its own tree of SLVT buffers (BUFx4 to BUFx16f, with a BUFx16f at the root) built with sink clustering (``flow/srg/clock.tcl``). The 450 clock gates are swapped to SLVT as well, because one of them sits in every gated branch. After the tree, SLVT cells are 5.5% of run C's cells (``cts.log``). Clock nets may use M4 to M7, and their wire model is M5's. A minimum M5 wire has 19 ohm per um, against the 51 ohm per um that the platform assumes for clock wires.

The core tree reaches the 20,641 flip-flops of scan chains 0 to 6 (run C's global placement log), the core reset synchronizer and the clock gates, among them the gates in front of the twelve macros. The macro clock pins hang on the same tree as the registers. The tree builder would otherwise give them a tree of their own, with an arrival of its own, and every macro input already needs 50 ps of hold against the registers beside it. Each macro's clock gate is moved beside its macro's clock pin before the tree is built (16 gates in ``cts.log``), because the builder leaves a one-sink net unbuffered and a gate left beside its enabling logic would drive the whole wire to the macro alone. At the slow corner the core tree's latest sink must arrive within 350 ps, which is the specification's bound and the figure that the neighbouring link layers are built to, and we aim for 30 ps of skew. The port registers must arrive within 30 ps of the mean arrival, because the port budgets count from it.

The cfg_clk tree reaches the 1,024 flip-flops of chain 7. Its mean insertion is held within 30 ps of core_clk's mean, and the specification's 420 ps is only a bound on its latest sink. The two trees share no buffer, so every crossing pays the whole difference. Built to 420 ps against 350, a cfg_clk-to-core_clk path would lose the 70 ps difference plus 5% of the 770 ps of tree on its two sides, about 108 ps, and the fast corner would turn the same difference into hold padding on every register that crosses. The script therefore inserts BUFx4 buffers right after the ``cfg_clk`` pin until its mean insertion is within 12 ps of core_clk's. The target is tighter than 30 ps because the script's mean is taken over the registers alone, while ``scripts/check_clock_tree.tcl`` also counts the clock gates.

The builder balances the register tree against the gated branches with delay buffers, and some branches come out padded past the mean by whole buffers. After the tree the script removes each delay buffer below which every sink stays within 30 ps under the mean. In run C the builder inserted 80 delay buffers (73 on core_clk and 7 on cfg_clk), and the script removed 46 of them in three passes.

Run C's trees, as ``clock.tcl`` measures them at the slow corner on the placement wire estimates (``cts.log``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run C
   * - core_clk mean insertion
     -
     - 323.9 ps
   * - core_clk latest sink
     - 350 ps
     - 398.8 ps
   * - cfg_clk mean insertion
     - within 30 ps of core_clk
     - 206.9 ps, then 325.4 ps after 6 root buffers
   * - Hold buffers added at the clock-tree stage
     -
     - 6,796 (6,555, 146 and 95 in three passes)

Run C's core tree was over its limit. Its latest sink arrived at 398.8 ps, which is 48.8 ps over the specification's 350 ps and 75 ps after the mean, against the 30 ps we aim for. The mean and the cfg_clk insertion are within their limits. Removing the surplus delay buffers left the latest sink at 398.8 ps, so the late sinks are not held back by padding. The first hold pass began at -105 ps on a scan input (``g_stream[1].u_line_buffer.read_ptr[6]``). On the earlier floorplan, the second tree on LVT cells read a mean of 349 ps and a latest sink of 390 ps with ``scripts/check_clock_tree.tcl`` and needed 3,413 hold buffers (``runs/clock_tree_second.rst``). Run C's logs hold no reading of that check.

Run D, the same floorplan on the RTL of commit cf62ed1, is within the limit. The clock stage now also removes delay buffers above late branches, one at a time, while every sink below stays within 45 ps of the mean, but in run D the latest register already arrived at 348.2 ps without derates, so it removed none. On the routed block with extracted parasitics ``scripts/check_clock_tree.tcl`` reads a latest core_clk register at 340.2 ps, a latest cfg_clk register at 304.3 ps, and mean arrivals 5.8 ps apart (``make check-clock-tree``, runs/signoff_first.rst). The registers still spread from 225 to 340 ps, which is far more than the 30 ps of skew aimed for, and sign-off finds the clock slew over 60 ps at 50 register clock pins at the typical corner.

Timing budgets
--------------

Budgets are worked out at the slow corner (SS, 0.63 V, 100 C) with the specification's 30 ps setup uncertainty and sign-off's 5% early and late derates on cells and nets. The flip-flop figures come from the kit's LVT SS Liberty for ``SDFHx1_ASAP7_75t_L``, the scan flip-flop that every register becomes. We read its tables at 40 ps clock transition, 40 ps data transition and 5.76 fF load, which is the fourth row and column of the 7 x 7 tables.

.. list-table::
   :header-rows: 1

   * - Arc
     - Rise (ps)
     - Fall (ps)
     - Used (ps)
   * - CLK to QN, at 40 ps and 5.76 fF
     - 94.3
     - 92.2
     - 94, or 99 with the late derate
   * - Setup of D, at 40 ps on D and CLK
     - 25.0
     - 15.6
     - 25

.. list-table::
   :header-rows: 1

   * - Path
     - Start (ps)
     - Taken off (ps)
     - Left for logic and wire (ps)
   * - Register to register, core_clk
     - 1,000
     - 30 uncertainty, 99 clock-to-output, 25 setup, 16 for 5% on both sides of about 160 ps of unshared clock path
     - 830
   * - Register to register, cfg_clk to core_clk
     - 1,000
     - 30, 99, 25, up to 30 of insertion difference, 37 for 5% of 380 and 350 ps of unshared tree
     - 780
   * - Upstream or ready input to port register
     - 1,000 - 400 input delay - 30 = 570
     - 25 setup, 18 for the early derate on 350 ps, 30 port-register offset
     - 500
   * - Port register to downstream or ready output
     - 1,000 - 500 output delay - 30 = 470
     - 99 clock-to-output, 18 for the late derate on 350 ps, 30 port-register offset
     - 320
   * - AXI input to register
     - 2,000 - 1,100 - 30 = 870
     - 25, 18 for the early derate on 350 ps, 30
     - 800
   * - Register to AXI output
     - 2,000 - 1,100 - 30 = 870
     - 99, 18 for the late derate on 350 ps, 30
     - 720

The budgets are derated delay, as the timer reports it. Divided by 1.05 they give the library's own delay, for example 790 ps for logic between core_clk registers. Every port is registered at the pin with nothing but buffers between, so a port path needs only a short wire and a buffer or two, well inside these budgets. The port budgets assume a tree within the specification's 350 ps, which run C's tree missed by 48.8 ps and run D's meets. The unshared clock path and the clock transition are still estimates, to be replaced by timing on a tree that meets its limit.

Run C's worst setup slack at SS, stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Clocks and wires
     - WNS (ps)
     - TNS (ps)
     - Worst path
     - Report
   * - Detailed placement
     - ideal clocks, placement estimates
     - -3.9
     - -6.9
     - stream 0's NCO accumulator, 24 levels
     - ``place.timing``, ``place.paths``
   * - Clock tree
     - propagated, placement estimates
     - -14.6
     - -18.2
     - stream 1's line-buffer queue head to the enable of its reframer's timing clock gate, 12 levels
     - ``cts.timing``, ``cts.paths``
   * - Global route, before repair
     - propagated, global-route estimates
     - -123.6
     - -1,938.0
     -
     - ``global_route_before_repair.timing``
   * - Global route, after repair
     - propagated, global-route estimates
     - -0.35
     - -0.35
     - the same path as at the clock tree
     - ``global_route.timing``, ``global_route.paths``

After repair at global route the worst hold slack is +0.9 ps. The rate loop's NCO accumulate and pace decision, which the architecture fixes in one cycle, keep 2.9 to 6.6 ps of slack at 24 levels.

Estimates and measured figures
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan estimate
     - Now
     - Source
   * - Flip-flops
     - 14,000
     - 21,671 in run C, 22,619 at RTL freeze
     - ``build/srg/synth.stat``, ``runs/trial_synthesis.rst``
   * - Cell area
     - 10,100 um2 placed
     - 13,628 um2 with scan at the floorplan, 13,566 um2 after detailed placement
     - run C's floorplan and placement logs
   * - Die
     - 260 x 173 um
     - 279.288 x 186.300 um, 49.5% utilization on run C's global placement
     - floorplan log, ``scripts/check_floorplan.py``
   * - Scan chain length
     - about 1,750
     - 2,948 or 2,949 on core_clk, 1,024 on cfg_clk
     - run C's global placement log
   * - Via cuts per crossing
     - 2 on V5, 4 on V6
     - 2 on V4 over the macros, 2 on V5, 28 on V6
     - run C's floorplan database
   * - Logic power
     - 42 mW
     - about 65 mW, estimate
     - sign-off's power check on the workload run, not yet run
   * - Macro power with clock gating
     - 73.4 mW ungated
     - 73.4 mW ungated, estimate
     - sign-off's power check on the workload run, not yet run
   * - Local logic current
     - 4 uA/um2
     - 5.5 uA/um2, estimate
     - sign-off's ir check, not yet run
   * - Block drop per rail
     - 4.1 mV
     - 2.6 mV over the cell rows, 14.8 mV over a packet buffer, estimate at full macro clock power, the second over the block's 7 mV; sign-off on run D's workload: 4.28 mV (0.61%)
     - sign-off's ir check, not yet run
   * - Insertion and skew
     - 350 ps and 30 ps
     - run C: core_clk mean 323.9 ps, latest sink 398.8 ps, over the limit; run D: latest core_clk register 340.2 ps, latest cfg_clk register 304.3 ps on extracted parasitics
     - run C's ``cts.log``, then ``scripts/check_clock_tree.tcl`` on the routed layout
   * - Unshared clock path and clock transition
     - 160 ps and 40 ps
     - not measured
     - timing on a tree within its limit
   * - Routed layout
     -
     - none, detailed route stopped in track assignment
     - run C's ``detail_route.log``
