SRG floorplan
=============

The ``srg`` block is a rectangle of 271.674 x 181.440 um. The upstream port is on the west edge, the four downstream ports are on the east edge, and the register, clock, reset and scan pins are on the north edge. Data flows from west to east. Each stream owns a horizontal stripe 44.82 um high, stream 0 at the north, so its port on the east edge sits at the end of its own data path. The twelve macros stand upright in two groups between x = 81 and 218 um, one hung from the top edge of the core for streams 0 and 1 and one standing on its bottom edge for streams 2 and 3, with a band of logic between them. West of the groups lie the demultiplexer and the unpackers, and east of them the rate loops, the reframers and the port registers.

The floorplan script (``flow/srg/floorplan.tcl``) computes every size below from the synthesized netlist and the macro LEFs, and prints the results in the floorplan log. Measured figures come from run E unless they say otherwise, and each names its log or database. Run E is the RTL of the second freeze, commit dc1d3c8, at a stream path width of 4 on this floorplan, with 71,570 cells and 19,812 flip-flops at synthesis (``build/srg/synth.cells``) and its logs in ``build/srg/logs/``. Runs C and D built W = 8 netlists (commits 0570299 and cf62ed1) on the floorplan of the first freeze, a die of 279.288 x 186.300 um, and a figure from them names its run. The rest are estimates and are marked as such. Both macros have only a typical Liberty view, so every power and timing figure that involves them is an estimate as well.

Die and outline
---------------

The outline is a 3:2 rectangle at 50% utilization of the die, counting cells and macros. The floorplan stage takes the cell area from the synthesized netlist and counts every flip-flop at the area of its scan cell, so the outline already holds the scan flip-flops that are swapped in after it. The die was fixed at the second RTL freeze (dc1d3c8) from the W = 4 netlist of run E, whose 19,812 flip-flops are all DFFHQNx1 at synthesis. The floorplan script holds it in ``die_size``.

.. list-table::
   :header-rows: 1

   * - Item
     - Working
     - Area (um2)
   * - Scan flip-flops
     - 19,812 SDFHx1 at 1.35 x 0.27 = 0.3645 um2
     - 7,221
   * - Other cells
     - 10,796 um2 synthesized, less 19,812 DFFHQNx1 at 1.08 x 0.27 = 0.2916 um2 (5,777 um2)
     - 5,019
   * - Cells with scan, as the floorplan log printed it
     -
     - 12,240
   * - Line-buffer banks
     - 8 x 16.72 x 84.0 = 11,235.8
     -
   * - Packet buffers
     - 4 x 8.36 x 33.6 = 1,123.6
     -
   * - Macros, as the floorplan log printed them
     -
     - 12,359
   * - Cells and macros
     -
     - 24,599
   * - Die at 50%
     - 49,198 um2 at 3:2 is 271.66 x 181.10 um
     -

The script rounds the core up to whole sites across (0.054 um) and to an even number of rows (0.27 um each), so that the rails at both ends of the core belong to the same net. The core is 4,991 sites by 664 rows, 269.514 x 179.280 um, and with a 1.08 um margin on every side the die is 271.674 x 181.440 um (49,292 um2). The margin is four rows rather than 1 um because the M2 rail tracks repeat every 0.27 um from the die origin and the core origin must lie on one of them.

The floorplan log counts run E's cells at 12,240 um2 with scan, which fills 49.9% of the die with the macros. Global placement removes the 6,700 buffers that synthesis leaves in the netlist (``global_place.log``), and after detailed placement the block holds 68,688 cells in 12,215 um2 (``place.log``). ``scripts/check_floorplan.py`` reads 49.5% utilization of the die on run E's global placement database (``build/srg/global_place.odb``). The W = 8 die of runs C and D, fixed at the first freeze (c88e331) from a netlist with 22,619 flip-flops, was 279.288 x 186.300 um (52,031 um2); the W = 4 die is 5.3% smaller.

Stripes and bands
-----------------

The core is 179.28 um high, 664 rows, so each stripe is 166 rows, 44.82 um, and every stripe edge falls on the row grid.

.. list-table::
   :header-rows: 1

   * - Stripe
     - y (um)
     - Height (um)
   * - Stream 0
     - 135.54 to 180.36
     - 44.82
   * - Stream 1
     - 90.72 to 135.54
     - 44.82
   * - Stream 2
     - 45.90 to 90.72
     - 44.82
   * - Stream 3
     - 1.08 to 45.90
     - 44.82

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
     - 24.0
     - 1.08 to 25.08
   * - Unpackers, and the registers block in stream 0's stripe
     - 56.0
     - 25.08 to 81.08
   * - Bank 0 of streams 0 and 2
     - 16.72
     - 81.080 to 97.800
   * - Channel, line buffer of streams 0 and 2
     - 30.0
     - 97.800 to 127.824
   * - Bank 1 of streams 0 and 2
     - 16.72
     - 127.824 to 144.544
   * - Gap between macros
     - 1.0
     -
   * - Bank 0 of streams 1 and 3
     - 16.72
     - 145.544 to 162.264
   * - Channel, line buffer of streams 1 and 3
     - 30.0
     - 162.264 to 192.240
   * - Bank 1 of streams 1 and 3
     - 16.72
     - 192.240 to 208.960
   * - Gap between macros
     - 1.0
     -
   * - Packet buffers
     - 8.36
     - 209.968 to 218.328
   * - Core margin
     - 1.08
     -
   * - Floor
     - 219.40
     -

The floorplan log prints the floor as 219.4 um. The die is 271.674 um wide because of its area, which leaves 52.3 um of core east of the packet buffers (x 218.33 to 270.59) for the rate loops, the reframers and the port registers. Every macro keeps a halo of 2.0 um east and west and 1.35 um (five rows) north and south, where the script cuts the rows. The 1 um gaps lie inside the halos, and each channel keeps about 26 um of rows between its banks (x 99.85 to 125.82 and 164.27 to 190.19 in run E's floorplan database, ``build/srg/floorplan.odb``).

The column widths were set for W = 4 from the units' areas (``make synth-units``, with the scan flip-flops about 13% larger), as the floorplan script's comments give them: per stream 999 um2 in the unpacker, about 690 um2 of line-buffer logic beside its three macros, 265 um2 in the rate loop and 505 um2 in the reframer, and 411 um2 in the demultiplexer and 600 um2 in the registers. The unpacker column holds the four unpackers and the registers, about 46% of its area. A channel holds the line-buffer logic of both its streams, about 55% of its area, because that logic reaches 2 x 128 read-data pins on each side. The rate loops and the reframers take the rest of the width east of the group, about 33% of its area, so that the four ports' skid registers and the reframers' packet paths have room at the east edge. These shares are estimates from the unit areas, before placement adds repair and hold buffers. The W = 8 floorplan had a 30 um demultiplexer column, a 68 um unpacker column and 24 um channels.

A bank is 84 um tall, so a group covers most of both of its stripes over its width. The north group hangs from the top of the core (y 96.34 to 180.34) and the south group stands on its bottom (y 1.10 to 85.10). Between them lies a middle band 11.23 um high (y 85.10 to 96.34), with 30 rows, 8.10 um, inside the halos (y 86.67 to 94.77 in run E's floorplan database), that runs across the whole core. It carries the stripe edge between streams 1 and 2 and gives wires between the west and east parts a path on every layer. On the taller W = 8 die the band was 16.08 um high. No guide covers the part of it between the groups (see the units below).

The floorplan log places the macros as follows. The positions are lower-left corners in um.

.. list-table::
   :header-rows: 1

   * - Stream
     - Bank 0, MY
     - Bank 1, R0
     - Packet buffer, MY
   * - 0
     - 81.080, 96.336
     - 127.824, 96.336
     - 209.968, 146.736
   * - 1
     - 145.544, 96.336
     - 192.240, 96.336
     - 209.968, 96.336
   * - 2
     - 81.080, 1.104
     - 127.824, 1.104
     - 209.968, 51.504
   * - 3
     - 145.544, 1.104
     - 192.240, 1.104
     - 209.968, 1.104

In each group the packet buffer of the outer stream lies at the core edge and that of the inner stream at the group's inner edge, so each packet buffer (33.6 um tall) stands in its own stream's stripe beside its reframer. Each macro is moved from its nominal place by less than one 0.048 um step to put its pins on tracks (see below). That is why the north group hangs 24 nm below the top of the core (180.36 um) and the south group stands 24 nm above its bottom (1.08 um).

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

The M4 tracks (east-west) and the M5 tracks (north-south) both lie at 0.012 + 0.048n um. Every pin of a macro lies a whole number of 0.048 um steps from its ``rd_out[0]`` (``rdata_out[0]`` in a packet buffer), so the script moves each macro until that one pin sits on tracks, and every other pin then does too. The move is less than one step east, which puts the pin on an M5 track in x, and less than one step toward the middle of the core, which puts it on an M4 track in y. For example, stream 0's bank 0 would hang from y = 96.36 um. It is moved 24 nm down to 96.336 um, which puts ``rd_out[0]`` at (97.788, 96.396) um, on M5 track 2,037 and M4 track 2,008 (run E's floorplan database). In x it is already on a track.

The flow reads both macro abstracts exactly as the kit ships them. In each, the first VSS rail on M4 ends 24 nm east of ``rd_out[0]`` (``rdata_out[0]``), closer than the 72 nm that the M4 rule asks beside metal wider than 25 nm. Up to release 1.0 the flow read run-time copies in which that rail started 72 nm later, a change made when the macros were still turned by 90 degrees and only a via could reach the pin (``runs/global_route_pin_access.rst``). Upright, M4 reaches the pin from the west in its preferred direction, and the wire faces the rail's end rather than running beside it. With the stock abstracts, pin access on run K's placement found an access point for every macro pin (``macroNoAp = 0``), and the router's checker, run on run K's routed wires with the stock abstracts in 3 um boxes around all twelve pins, found no marker (``runs/stock_abstracts.rst``). Sign-off's ``lef`` entries for both macros name the kit's files, so its routing and drc checks see the full rail.

The floorplan stage fails if a macro is not upright or its ``rd_out[0]`` is not on the edge that faces its logic, east for bank 0 and the packet buffer and west for bank 1. ``scripts/check_floorplan.py`` checks the placed database again in ``make ci``. It fails a macro that is not upright, whose ``rd_out[0]`` is on the wrong edge or off its M5 or M4 track, or that overlaps another macro, leaves the core or is not fixed. Its failing case (``tests/cases/floorplan_r90.tcl``, run by ``make check-floorplan-case``) turns stream 0's bank 0 R90 in place on a copy of the global placement database, and the check must fail on it. On run E's global placement database its macro, row, pin-side and scan-chain checks pass (the check as a whole fails there on four output ports, see the pins below). On the R90 copy of that database it reports eight failures more, among them these:

::

   FAIL check_floorplan: g_stream[0].u_line_buffer.u_bank0.u_macro is R90, not upright (R0, R180, MX or MY)
   FAIL check_floorplan: g_stream[0].u_line_buffer.u_bank0.u_macro has rd_out[0] at 165.0200 96.3480 um, off the M5 and M4 tracks

Demultiplexer column and units
------------------------------

The demultiplexer takes the west 24 um of the core over its full height. Its input register sits at the west pins, its lookup stage near the middle of the edge, and its four per-stream output registers at the west end of each stripe. Inside each stripe the units follow the data. The unpacker takes the part of the stripe west of the macro group. The line buffer sits in its channel, which spans both stripes of its group, with the wrappers' registers at the macro pins. The rate loop and the reframer take the part of the stripe east of the group, beside the port. The registers block shares the west part of stream 0's stripe with stream 0's unpacker, under the AXI pins.

These regions are placement guides. The script builds one for each unit from the instance scopes that synthesis records (``build/srg/synth.scopes``). Its members are the unit's named cells, that is its flip-flops and clock gates. Combinational cells lose their scope in flat synthesis and follow their registers. The demultiplexer's per-stream output registers are found from the data flow, as the demultiplexer flip-flops whose fan-out reaches the registers of one stream alone (136 per stream in run E's floorplan log, as at W = 8).

The global placer honours a region only as an exclusive fence. The guides are therefore suggested regions, and we make them act by temporary nets. The free scan inputs of each guide's flip-flops are tied, eight to a net, to four fixed anchor cells at the guide's corners, so a member inside its guide feels no pull and one outside is drawn back. The nets are kept from the placer's timing repair and removed before the scan chains are stitched. No hard fence is set.

The table gives each guide as the floorplan log prints it, and the share of its members whose centre lies inside it on run E's global placement database (``build/srg/global_place.odb``). On run E's detailed placement database (``build/srg/place.odb``) no share differs by more than half a point.

.. list-table::
   :header-rows: 1

   * - Guide
     - x (um)
     - y (um)
     - Members
     - Inside, streams 0 / 1 / 2 / 3
   * - Unpacker
     - 25.1 to 81.1
     - the stream's stripe
     - 2,111 each
     - 63% / 41% / 72% / 47%
   * - Line buffer
     - 97.8 to 127.8 (streams 0, 2), 162.2 to 192.2 (streams 1, 3)
     - 96.4 to 180.4 (north), 1.1 to 85.1 (south)
     - 1,325 each
     - 92% / 40% / 81% / 63%
   * - Rate loop
     - 218.3 to 270.6
     - the stream's stripe
     - 344 each
     - 4% / 45% / 24% / 3%
   * - Reframer
     - 218.3 to 270.6
     - the stream's stripe
     - 763 each
     - 61% / 81% / 67% / 86%
   * - Registers
     - 25.1 to 81.1
     - 135.5 to 180.4
     - 1,158
     - 8%
   * - Demultiplexer column
     - 1.1 to 25.1
     - 1.1 to 180.4
     - 350
     - 44%
   * - Demultiplexer output
     - 1.1 to 35.1
     - the stream's stripe
     - 136 each
     - 4% / 100% / 100% / 61%

The reframers and the line buffers of the west channel mostly keep to their guides. The line buffers of the east channel lean toward the packet buffers and the reframers (mean x 212.6 and 196.4 um, against a channel from 162.2 to 192.2 um). The rate loops do not stay in their guides. Their mean positions are (166.0, 131.0), (209.5, 95.0), (193.4, 84.6) and (121.1, 70.8) um, so all four lie west of their guides: stream 0's over stream 1's channel, stream 3's over stream 2's channel, and those of streams 1 and 2 near the middle band. The registers block settles in the west part (mean x 69.6 um, y 113.9 um), in stream 1's stripe and about 67 um below the AXI pins. The AXI budgets below leave 720 to 800 ps for that wire, so it is not fenced. Stream 0's demultiplexer output registers settle in stream 1's stripe (mean y 128.6 um). These positions are from the same database.

Every macro input needs about 50 ps of hold at every corner. A bank has 138 inputs and a packet buffer 144, so there are 8 x 138 + 4 x 144 = 1,680 of them. The channel in front of the bank pins and the rows east of the packet buffers keep room for a few hold buffers on each.

Pins
----

Every signal pin is on M4 or M5. The west and east pins are on M4, which carries no supply strap outside the macros, rather than on M6, which carries the grid's east-west straps every 5.4 um. The north pins are on M5 tracks moved clear of the grid's M5 straps, so each signal leaves its pin straight into the core. Positions below are from run E's floorplan database.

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
     - spread over the core height at about 1.23 um, symbol 0 northmost, each symbol's eight data bits followed by its K flag, ``up_valid`` and ``up_ready`` between symbols 7 and 8 (y 91.36 and 90.11 um)
   * - Downstream N
     - 38 each
     - east
     - M4
     - centred on stream N's stripe at 1.152 um, lane 0 northmost, each lane's eight data bits followed by its K flag, then ``dnN_valid`` and ``dnN_ready``
   * - AXI4-Lite
     - 106
     - north
     - M5
     - from x = 27.1 to 74.6 um, west of the macro groups over the registers block, by channel (AW, W, B, AR, R)
   * - Clocks and resets
     - 4
     - north
     - M5
     - at the centre, about 2 um apart from x = 132.8 um, ``core_rst_n``, ``core_clk``, ``cfg_clk``, ``cfg_rst_n``
   * - Scan
     - 17
     - north
     - M5
     - from x = 142.2 to 159.4 um, ``scan_en`` then ``scan_in[i]`` beside ``scan_out[i]``, about 1 um apart
   * - VDD, VSS
     - 27 each
     - top
     - M7
     - the M7 straps of the power grid

Every registered output port bit has a flip-flop of its own (design review R24 in ``doc/plan.rst``). The port registers sit in always blocks of their own with the keep attribute, so synthesis no longer merges the four ``dnN_valid`` registers with ``up_ready``, the K flags of a port's four lanes, or AWREADY with WREADY. In run C one register drove all four ``dnN_valid`` pins along the east edge. ``scripts/check_floorplan.py`` checks them in ``make ci``: each registered output port must be driven, through buffers and inverters alone, by a flip-flop of its own within 50 um of its pin, and ``make check-port-flops-case`` must see the check fail on a port flip-flop moved to the middle of the die and on two ports driven by one flip-flop. On run E's global placement database the check finds 186 registered output ports on 186 flip-flops and fails four times: the flip-flops of ``dn0_data[0]`` to ``dn0_data[2]`` lie 50.4 to 54.7 um from their pins, and ``scan_out[6]`` is driven by the flip-flop of ``dn3_k[2]``, which the chain order made the last flip-flop of chain 6. The global placement stage now moves every port flip-flop that lies more than 30 um from its pin to 5 um inside the pin's edge, and keeps every chain end off a port flip-flop (``flow/srg/ports.tcl``, ``flow/scan.tcl``). Run E had passed that stage before this was added. The ECO round on a routed block does the same for port flip-flops more than 45 um away and for a chain end on a port flip-flop; on run E's global placement database the same procedures moved four flip-flops and one chain end, after which the check passes with the worst port flip-flop 44.3 um from its pin.

Congestion and routing reserve
------------------------------

Over a macro group M6 is the only layer on which signals can cross east to west, because the macros block M1 to M4 and both M5 and M7 run north to south. The floorplan is drawn around that. The first upright floorplan had 16 um channels, guides over whole stripes and macro M6 straps every 2.7 um, and its global route did not converge (run A, ``runs/upright_floorplan.rst``). The overflow lay almost all on M6 at x = 180 to 200 um, over the east banks and the packet buffers, where the macro grid took a quarter of M6. Three changes followed. The channels became 24 um wide, the guides give each unit its own part of the stripe, and the macro grid keeps the core's M6 pitch of 5.4 um. At W = 4 the channels are 30 um wide (run E). The global route stage (``flow/stages/global_route.tcl``) keeps a quarter of M2 to M4 in reserve and a fifth of M5 to M7, where it kept 0.35 before.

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
   * - E, global route stage
     - dc1d3c8
     - 30 um
     - 5.4 um
     - 0.20
     - 0 after 11 extra rounds

Run C's global route converged after ten extra rounds, with M6 at 25.2% of its derated capacity and 952,471 um of wire. Run E's converged after eleven. Its report (``global_route.log``) shows M6 at about a quarter of its derated capacity:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              909584        339887           37.37%             0 /  0 /  0
   M3             1274375        356647           27.99%             0 /  0 /  0
   M4              984013        213586           21.71%             0 /  0 /  0
   M5             1075960        105609            9.82%             0 /  0 /  0
   M6              929847        247054           26.57%             0 /  0 /  0
   M7              911894          8955            0.98%             0 /  0 /  0
   Total          6085673       1271738           20.90%             0 /  0 /  0

The total wire is 896,761 um. Run C's detailed route stopped in track assignment with a segmentation fault (signal 11 in ``FlexTAWorker::initFixedObjs``, ``detail_route.log``). Run D, with V9 and Pad removed from the technology, routed on the W = 8 floorplan (``runs/upright_floorplan.rst``, ``runs/signoff_first.rst``). Run E has no routed figures yet.

Spare cells
-----------

The block carries spare cells, so that a logic fix found after the base layers are made needs new metal only. They stand in clusters, each with one tie cell that holds every input of the cluster low:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
   * - 2-input NAND
     - NAND2x1_ASAP7_75t_L
     - 2
   * - 2-input NOR
     - NOR2x1_ASAP7_75t_L
     - 2
   * - AND-OR-invert 2-2
     - AOI22x1_ASAP7_75t_L
     - 1
   * - OR-AND-invert 2-2
     - OAI22x1_ASAP7_75t_L
     - 1
   * - inverter
     - INVx2_ASAP7_75t_L
     - 1
   * - buffer
     - BUFx4f_ASAP7_75t_L
     - 1
   * - flip-flop
     - DFFHQNx1_ASAP7_75t_L
     - 2
   * - tie low
     - TIELOx1_ASAP7_75t_L
     - 1

A cluster is 11 cells on 6.1 um of one row. The two NAND and NOR gates and the complex gates make most small fixes, the inverter and buffer fix polarity and drive, and the two flip-flops can add a pipeline stage or a state bit. The flip-flops are plain ones. A scan flip-flop would have to sit on a chain, and a spare that joins a chain later changes the chain order that the test patterns assume, so a fix that uses a spare flip-flop leaves it off the chains. Its clock pin is tied low with the other inputs, so no spare loads a clock tree or moves its balance, and an ECO connects it to the nearest leaf of its clock.

The clusters are laid on a lattice over the core: columns 24 um apart from 9 um inside the west edge, and two rows to a stripe, a quarter and three quarters of the way up, plus one row along the middle band. Each interface gets one more cluster at the mean position of its pins, held 6 um inside the edge (``up``, ``dn0`` to ``dn3`` and ``s_axi``), beside its port registers. A lattice point that falls over a macro takes the nearest free slot within 8 um up or down and about 5 um across, or is dropped, so the channels and the gaps between the packet buffers get clusters of their own and the macro columns none. The global placement stage places them (``flow/srg/spares.tcl``), after the scan chains and before detailed placement, repair and the clock tree. Each cell is fixed (FIRM) and, once its supply pins are joined to VDD and VSS, marked dont_touch, and so is each tie net, so legalization moves the logic around them and no repair moves, resizes or buffers them. The order matters, because ``global_connect`` passes over dont_touch cells. The first build of the spares marked them first and left every spare's supply pins open. Their names are ``spare_N_KIND_I`` for cluster N, with the tie cell ``spare_N_tie`` and its net ``spare_N_low``, so an ECO script finds a kind near a point with one query on the names. A net may not share an instance's name, because a Verilog module gives both one name space. ``build/srg/spares.csv`` lists each cluster's position.

Because the spare flip-flops' clock pins are tied, the timer's ``check_setup`` calls them unclocked. The flow's own check (``check_constrained`` in ``flow/lib.tcl``) leaves such a pin out of its list only when it is on its cluster's tie net, and fails on any other. Sign-off's constrained check passes a constant clock pin unaided.

On run L's global placement (``runs/run_l.rst``) the stage placed 76 clusters, 836 cells with their ties, 109.7 um2: 16, 20, 25 and 15 clusters in the four stripes from stream 0's, and every sampled row point within 21.0 um of a cluster. That is 1.0% of the block's 84,237 standard cells after run L's global route and 0.8% of their 14,295 um2. The spares are standard cells like any other in every area and utilization figure that the flow and ``scripts/check_floorplan.py`` report, so no figure leaves them out; the floorplan check's utilization (macros and standard cells over the die, taps, fill and decaps apart) counts them too. Only its rule that no plain flip-flop stands outside the reset synchronizers passes over the 152 spare flip-flops, by their names, since no chain holds them.

``scripts/check_floorplan.py`` holds the spares on every database from global placement on. Each cluster must hold exactly the kinds above, every cell fixed and dont_touch, its supply pins on VDD and VSS, every input on its cluster's tie net and no output connected. Every tenth row is sampled every 2 um, and each point must lie within 25 um of a cluster, which the lattice meets with a few um to spare at the east edge of the core. Each stripe must hold at least 12 clusters, and each interface's pins must have one within 15 um of their mean position. Its failing case (``tests/cases/spares_corner.tcl``, run by ``make check-spares-case`` in ``make ci``) packs every cluster into the south-west corner of a copy of the global placement database, and the check must fail on it.

Power grid
----------

Signals and supply share M1 to M7. The block's VDD and VSS pins are its M7 straps, 27 per net (28 on the W = 8 die), each running the full height of the core. The top level feeds VDD and VSS at these straps, and they are the IR feed points. Sign-off's drop check feeds each net over its block pins on their highest layer, which is the whole length of every M7 strap, so the block's drop is counted from the straps down to the cell and macro rails. The top level must therefore feed the straps along their length. Fed only at the north and south edges, each VDD strap would carry 190 / 27 = 7.0 mA of the current estimated below and drop about 116 mV at its middle (0.401 / 0.544 = 0.74 ohm/um over 179 um, estimate).

The grid as built by ``flow/srg/power.tcl``, from run E's floorplan database:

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
     - 10, 27 pairs, full height
     - whole die, block pins

Upright, a macro's M4 rails run east to west, across the M5 straps. Each macro gets a grid of its own, with pairs of M5 straps every 2.7 um that cross all of its rails, and every crossing is tied by a V4 via. In a bank the straps lie between 0.94 um from the west edge and 1.97 um from the east edge, so none lands on a pin edge. Each of a bank's 109 VDD and 110 VSS rails meets six straps of its net, and each of a packet buffer's 44 rails of a net meets three, except where a VSS strap is missing. The first VSS strap, 0.94 um from the west edge, is missing in every packet buffer and in bank 0 of streams 1 and 3, which are the macros that stand 1 um east of another macro. Their VSS rails are fed by the straps that remain, two per rail in a packet buffer.

Over the macros the M6 straps keep the core's pitch of 5.4 um, because M6 carries every signal that crosses a group east to west (see the congestion section above). They take 10.7% of M6 there, as in the core. The macro grid's M6 straps stay within the macro and its halo and do not join the core's, which lie on other rows, so a macro is fed only through the M7 straps that cross it. A bank is crossed by two M7 straps of each net, except bank 0 of streams 1 and 3, which is crossed by one of each (VSS at x = 153.10 um, VDD at 154.19 um, strap centres). A packet buffer is crossed by one of each, near its middle (VSS at x = 213.07 um and VDD at 214.16 um, 3.10 and 4.19 um from its west edge). On the W = 8 die these two straps lay at the packet buffers' east edge.

Run E's floorplan log has no PDN-0110 warning, so every M6 strap of a macro grid meets an M7 strap with a via. On the W = 8 die, 28 VDD crossings over bank 1 of streams 1 and 3 got none, and the VDD M6 straps of those banks reached only one M7 strap. At x = 164.39 um, the west edge of the east channel, the core grid's VDD M6 straps begin under the M7 strap, and those 32 crossings get one column of four V6 cuts (run E's floorplan database).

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
     - 4 x 7 = 28 on V6, 4 at the 32 VDD crossings at x = 164.39 um

The supply takes 2 x 0.544 um of every 10 um of M7 (10.9%) and 2 x 0.288 um of every 5.4 um of M6 (10.7%), so most M6 and M7 tracks stay free for the signals that cross the stripes and the groups. ``check_power_grid`` finds every shape of VDD and VSS connected at the end of the floorplan and placement stages (``make floorplan``, ``make place``), and the flow fails if it does not. In run E it found them connected at the floorplan and detailed placement stages (PSM-0040 in ``floorplan.log`` and ``place.log``).

Current
~~~~~~~

We size the grid for the macros' full clock power, as if no macro clock were gated, because the saving from gating depends on traffic. The macros' Liberty views charge 1.345 pJ on every clock edge, rising and falling, so an ungated clock pin costs 2 x 1.345 pJ x 1 GHz = 2.69 mW. A bank has one clock pin and a packet buffer has two (``rclk`` and ``wclk``). Sign-off adds 3.0 mW per bank and 1.2 mW per packet buffer on top of the Liberty power, and each macro leaks 0.13 mW.

The logic figure is an estimate. The plan put it at 42 mW for 14,000 flip-flops. Scaled by run E's 19,812 flip-flops it comes to about 59 mW.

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
   * - Standard cells and clock tree, 42 x 19,812 / 14,000, estimate
     -
     - 68,688 placed in run E
     - about 59
   * - Block
     -
     -
     - about 133

Sign-off reads power and drop at the typical corner, where the supply is 0.7 V, so each rail carries 133 / 0.7 = 190 mA. The macros take 105 mA of it and the logic about 85 mA. Spread over the 33,270 um2 of cell rows in run E's floorplan database (2,281,868 sites), the logic draws 2.6 uA/um2 on average. We size for 5.5 uA/um2, about twice that, to allow for clusters of flip-flops and clock buffers (estimate). A bank draws 8.3 mA over 1,404 um2. A packet buffer draws 9.6 mA over only 281 um2, which is 34 uA/um2 and the densest load on the die. Sign-off's power and ir checks on run D's routed block (W = 8, on the earlier die) and its workload read 54.1 mW in all and a worst static drop of 4.28 mV on VDD and 4.25 mV on VSS (0.61%), within the block's 7 mV (runs/signoff_first.rst). They have not run on run E. The estimate here assumes every macro clock running ungated and twice the mean logic density, and sign-off counts the macros only by their Liberty and ``power.macro_mw``, so the estimates below remain the design case for the grid.

Drop budget
~~~~~~~~~~~

The limit is 3% of the supply on each rail, which is 21 mV at 0.7 V. Drops add down the hierarchy, so the limit is shared between the top level, from its supply to our M7 straps, and the block, from the straps down to the cell and macro rails. We give the block 1% (7 mV) and leave 2% (14 mV) to the top level, which has to bring 190 mA per rail to our straps without any layer above M7. The block's own sign-off still runs at the specification's 3%.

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

A packet buffer is fed from one M7 strap of each net, which crosses it 3.10 um (VSS) and 4.19 um (VDD) from its west edge, so its M6 straps carry its current sideways to that strap. For VSS the worst point is the west end of a rail, 3.65 um from the first VSS strap that remains, and the M7 strap lies 0.60 um west of that M5 strap. At 34 uA/um2 the path from the M7 strap to that point gives:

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
     - 1.32 ohm/um, 1.54 mA (both M5 straps' current) over 0.60 um
     - 1.22
   * - V6 to M7
     - 0.29 ohm (28 cuts), 9.6 mA x 5.4 / 33.6 = 1.54 mA
     - 0.45
   * - Sum
     -
     - 11.3

Here every segment lies on one path from the M7 strap to the end of a rail, so the terms do add. For VDD, whose three straps all remain and whose M7 strap lies between the second and the third, the same working gives 7.8 mV at the east end of a rail, of which 3.4 mV is the V5 crossing of the east strap and 1.8 mV its M6 strap. On the W = 8 die, with the M7 straps at the buffer's east edge, the same working gave 14.8 mV on VSS and 13.2 mV on VDD. Both figures are still over the block's 7 mV, VSS by 1.6 times. They are estimates, with the full ungated macro clock power spread evenly over the buffer, until sign-off's ir check runs on the workload, and the largest term is now the two-cut V5 crossing. A bank draws a sixth of the packet buffer's density. The worst bank is bank 0 of stream 1 or 3, which one M7 strap of each net crosses, and the same working gives it about 3.0 mV on VSS and 2.5 mV on VDD (estimate).

Clock tree
----------

``core_clk`` and ``cfg_clk`` enter at the centre of the north edge. Each has its own tree of SLVT buffers (BUFx4 to BUFx16f, with a BUFx16f at the root) built with sink clustering (``flow/srg/clock.tcl``). The 418 clock gates of run E are swapped to SLVT as well, because one of them sits in every gated branch. After the tree, SLVT cells are 5.8% of run E's cells (``cts.log``). Clock nets may use M4 to M7, and their wire model is M5's. A minimum M5 wire has 19 ohm per um, against the 51 ohm per um that the platform assumes for clock wires.

The core tree reaches the 18,781 flip-flops of scan chains 0 to 6 (run E's global placement log), the core reset synchronizer and the clock gates, among them the gates in front of the twelve macros. The macro clock pins hang on the same tree as the registers. The tree builder would otherwise give them a tree of their own, with an arrival of its own, and every macro input already needs 50 ps of hold against the registers beside it. Each macro's clock gate is moved beside its macro's clock pin before the tree is built (16 gates in ``cts.log``), because the builder leaves a one-sink net unbuffered and a gate left beside its enabling logic would drive the whole wire to the macro alone. At the slow corner the core tree's latest sink must arrive within 350 ps, which is the specification's bound and the figure that the neighbouring link layers are built to, and we aim for 30 ps of skew. The port registers must arrive within 30 ps of the mean arrival, because the port budgets count from it.

The cfg_clk tree reaches the 1,025 flip-flops of chain 7. Its mean insertion is held within 30 ps of core_clk's mean, and the specification's 420 ps is only a bound on its latest sink. The two trees share no buffer, so every crossing pays the whole difference. Built to 420 ps against 350, a cfg_clk-to-core_clk path would lose the 70 ps difference plus 5% of the 770 ps of tree on its two sides, about 108 ps, and the fast corner would turn the same difference into hold padding on every register that crosses. The script therefore inserts BUFx4 buffers right after the ``cfg_clk`` pin until its mean insertion is within 12 ps of core_clk's. The target is tighter than 30 ps because the script's mean is taken over the registers alone, while ``scripts/check_clock_tree.tcl`` also counts the clock gates.

The tree stage does more than build the two trees. Every clock gate in front of a macro clock pin becomes an ICGx5 (16 in ``cts.log``), because the gate drives the macro's clock pin alone, and the ICGx2 that synthesis gives the packet buffers' read gates drove their ``rclk`` pins with more slew than sign-off's 60 ps in an earlier W = 4 tree. After the builder, ``repair_clock_nets`` puts repeaters on long clock wires, and a BUFx16f beside the ``core_clk`` pin drives the wire to the root buffer, which stands about 91 um below the pin in the middle of the die. Then three steps trim the arrivals at the slow corner. The first removes each delay buffer that the builder's balancing put above sinks that all stay within 30 ps under the mean without it. The second removes delay buffers above late branches one at a time, the one above the most registers later than 325 ps first, as long as no sink below it ends up more than 45 ps before the mean. The third puts a BUFx4, about 15 ps, in front of each leaf net whose registers arrive on average more than 20 ps before the mean and none after it, in up to three rounds. The second and third steps read the arrivals without the derates, as the insertion check reads them.

Run E's trees, as ``clock.tcl`` measures them at the slow corner on the placement wire estimates (the ``clock:`` lines of ``cts.log``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run E
   * - Delay buffers from the builder's balancing
     -
     - 84, 73 on core_clk and 11 on cfg_clk
   * - Delay buffers removed, first step
     -
     - 59 in three passes (46, 10 and 3), latest sink 372.0 ps before and 356.5 ps after
   * - Delay buffers above late branches removed, second step
     -
     - 5
   * - Leaf delays, third step
     -
     - 78 (57, 13 and 8 early leaf nets in three rounds), mean 292.4 ps to 293.4 ps
   * - core_clk latest sink, without derates
     - 350 ps
     - 322.0 ps
   * - core_clk mean insertion
     -
     - 285.3 ps
   * - cfg_clk mean insertion
     - within 30 ps of core_clk
     - 217.4 ps, then 273.9 ps after 3 root buffers, 11.4 ps below core_clk
   * - Hold buffers added at the clock-tree stage
     -
     - 6,488 (6,183, 222 and 83 in three passes)

At the tree stage run E's latest core_clk sink is 28 ps inside the specification's 350 ps without derates, and the cfg_clk mean is within its 12 ps target. These are figures on placement estimates before routing; ``scripts/check_clock_tree.tcl`` has not run on run E. The setup repair at the end of the stage took the worst slack from -36.4 ps to +1.2 ps (``cts.log``). The first hold pass began at -70.0 ps on ``g_stream[0].u_unpacker.clear_seen[2]``.

On the W = 8 floorplan, run C's tree stage read a latest sink of 398.8 ps, 48.8 ps over the limit, and the removal of delay buffers above late branches was added after it (``runs/upright_floorplan.rst``). Run D, the W = 8 netlist of commit cf62ed1 on that floorplan, is within the limit. On its routed block with extracted parasitics ``scripts/check_clock_tree.tcl`` reads a latest core_clk register at 340.2 ps, a latest cfg_clk register at 304.3 ps, and mean arrivals 5.8 ps apart (``make check-clock-tree``, runs/signoff_first.rst). Its registers spread from 225 to 340 ps, which is far more than the 30 ps of skew aimed for, and sign-off finds the clock slew over 60 ps at 50 register clock pins at the typical corner. The macro gates on ICGx5, the repeaters, the ``core_clk`` pin buffer and the leaf delays came after run D.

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

The budgets are derated delay, as the timer reports it. Divided by 1.05 they give the library's own delay, for example 790 ps for logic between core_clk registers. Every port is registered at the pin with nothing but buffers between, so a port path needs only a short wire and a buffer or two, well inside these budgets. The port budgets assume a tree within the specification's 350 ps, which run D's routed tree meets and run E's tree stage meets at 322.0 ps without derates. The unshared clock path and the clock transition are still estimates, to be replaced by timing on a tree that meets its limit.

Run E's worst setup slack at SS, stage by stage:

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
     - -1.5
     - -1.5
     - stream 3's NCO accumulator, 25 levels
     - ``place.timing``, ``place.paths``
   * - Clock tree
     - propagated, placement estimates
     - +1.2
     - 0
     - stream 2's NCO increment to its pace decision, 25 levels
     - ``cts.timing``, ``cts.paths``
   * - Global route, before repair
     - propagated, global-route estimates
     - -87.5
     - -2,468.2
     - core reset synchronizer to the enable of a clock gate in stream 3's symbol FIFO, 9 levels
     - ``global_route_before_repair.timing``, ``global_route.log``

The setup repair at global route brings the worst slack to +3.6 ps (``global_route.log``); the figures after the whole global route stage are not yet in run E's logs. At the clock-tree stage the rate loops' NCO accumulate and pace decision, which the architecture fixes in one cycle, keep 1.2 to 8.3 ps of slack at 24 and 25 levels (``cts.paths``), and the rate loops are the units that lie farthest from their guides. In run C, on the W = 8 floorplan, the same paths kept 2.9 to 6.6 ps after the global route repair.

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
     - 19,812 in run E (second freeze, W = 4); 21,671 in run C and 22,619 at the first freeze (W = 8)
     - ``build/srg/synth.cells``, ``runs/trial_synthesis.rst``
   * - Cell area
     - 10,100 um2 placed
     - 12,240 um2 with scan at the floorplan, 12,215 um2 after detailed placement, 13,889 um2 after the clock tree
     - run E's floorplan, placement and clock-tree logs
   * - Die
     - 260 x 173 um
     - 271.674 x 181.440 um, 49.5% utilization on run E's global placement
     - floorplan log, ``scripts/check_floorplan.py``
   * - Scan chain length
     - about 1,750
     - 2,683 on core_clk, 1,025 on cfg_clk
     - run E's global placement log
   * - Via cuts per crossing
     - 2 on V5, 4 on V6
     - 2 on V4 over the macros, 2 on V5, 28 on V6 (4 at 32 crossings)
     - run E's floorplan database
   * - Logic power
     - 42 mW
     - about 59 mW, estimate
     - sign-off's power check on the workload run, not yet run on run E
   * - Macro power with clock gating
     - 73.4 mW ungated
     - 73.4 mW ungated, estimate
     - sign-off's power check on the workload run, not yet run on run E
   * - Local logic current
     - 4 uA/um2
     - 5.5 uA/um2, estimate
     - sign-off's ir check, not yet run on run E
   * - Block drop per rail
     - 4.1 mV
     - 2.6 mV over the cell rows, 11.3 mV over a packet buffer, estimate at full macro clock power, the second over the block's 7 mV; sign-off on run D's workload: 4.28 mV (0.61%)
     - sign-off's ir check, not yet run on run E
   * - Insertion and skew
     - 350 ps and 30 ps
     - run E at the tree stage: core_clk latest sink 322.0 ps without derates, mean 285.3 ps, cfg_clk mean 11.4 ps below it; run D routed: latest core_clk register 340.2 ps, latest cfg_clk register 304.3 ps on extracted parasitics
     - run E's ``cts.log``; ``scripts/check_clock_tree.tcl`` on run D's routed layout
   * - Unshared clock path and clock transition
     - 160 ps and 40 ps
     - not measured
     - timing on a tree within its limit
   * - Routed layout
     -
     - run D routed on the W = 8 floorplan; run E not yet routed
     - ``runs/signoff_first.rst``
