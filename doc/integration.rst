SRG integration notes
=====================

This page tells the chip's top level what it needs to place, connect, feed and time the ``srg`` block. What the block does, its clocking scheme and its reset phases are in :doc:`plan`, the ports and registers in :doc:`interface`, and the floorplan and grid in :doc:`floorplan`. This page does not repeat them.

The figures on this page are run K's (``runs/run_k.rst``), the block that passes sign-off with every measured target met, from ``make handoff`` and ``make signoff`` on its ``build/srg/final.odb`` and ``final.gds`` (commit 799a9d5). Each figure names the command that gives it.

Hand-off views
--------------

``make handoff`` writes every view from the routed database into ``build/srg/handoff/``. It needs ``final.odb`` and ``final.gds``, and runs the flow up to them first if they are missing. Like the flow's stages, each view is written again when the content of its inputs changes (the database, the constraints or the scripts), not their dates. None of the views is committed. The rules are in ``flow/handoff.mk`` and the scripts in ``flow/stages/handoff*.tcl``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``srg.gds``
     - the filled, routed block as the flow streamed it (``make gds``), with the kit's cells; the two SRAM macros are empty cells, as the kit gives no layout for them
   * - Netlist
     - ``srg.v``, ``srg_pwr.v``
     - Verilog of the routed block. ``srg.v`` holds the logic cells and macros. ``srg_pwr.v`` adds the VDD and VSS pins and connections, and keeps the tap and decap cells, which tie the supplies in the layout; only the fillers, which hold no device, are left out
   * - LEF abstract
     - ``srg.lef``
     - the outline, every signal pin as placed, the VDD and VSS pins on the M7 straps, and obstructions over the whole die on M1 to M7 and on the threshold implant layers that the cells use (LVTN, LVTP, SLVTN, SLVTP). The M7 obstruction is cut open over the straps.
   * - Liberty
     - ``srg_ss.lib``, ``srg_ff.lib``
     - timing models in func mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each written in a session of its own with only its corner loaded
   * - SPEF
     - ``srg.spef``
     - parasitics extracted with the flow's rules (``rcx_patterns.rules`` of the kit). The kit's rules hold one RC set, which sign-off uses at every corner, so one file serves SS, TT and FF
   * - SDC
     - ``srg_func.sdc``, ``srg_shift.sdc``
     - the constraints of each mode, read on the routed block at SS, TT and FF and written out whole
   * - Pins
     - ``srg_pins.csv``, ``srg_straps.csv``
     - every signal pin with its side, layer, position and interface, and every supply strap

The Liberty models are written from a copy of ``constraints/func.sdc`` that ``make handoff`` makes under the hand-off folder (``func_views.sdc``), which leaves out the driving cell on ``core_clk`` and ``cfg_clk``. The timing model writer counts a clock port's driver into every arc, and at the top the clock tree drives those pins. The committed constraints stay as they are.

The written SDC files name their objects as the block sees them, flat: ports, and the register clock pins that the port budgets count from. The top reads them inside the block's instance (``current_instance``) or adds the instance path.

``make handoff HANDOFF_STAGE=cts`` (or ``place``, ``global_route``) writes early views of that stage's database into ``build/srg/handoff_cts/``, with estimated parasitics in place of extracted ones and no GDS, so that the top can start before the block is routed. Its clock latency differs from the routed block's, and the routed views replace it.

``make handoff`` also runs three checks on what it wrote:

* ``scripts/check_layers.py`` on the abstract and the GDS: no shape or obstruction on V7, M8, V8, M9, V9 or Pad, and the supply pins on M7 alone. It must fail on ``tests/cases/layers_abstract_supply_m6.lef`` and ``layers_abstract_obs_m8.lef``, which ``make check-cases`` runs.
* ``flow/stages/handoff_pins.tcl``: every signal pin on the die edge and on a routing track of its layer.
* The Liberty read-back (``make handoff-compare``), below.

Pins
----

Signal pins on the west and east edges are on M4, and on the north edge on M5. No pin is on the south edge. Each pin is a 0.24 x 0.024 um shape on the die edge, centred on a routing track (``flow/srg/floorplan.tcl``). The west and east pins are north to south in the order below, and the north pins west to east. Each downstream port N is centred on the stripe of stream N, so port 0 is the northernmost. ``srg_pins.csv`` gives every position.

.. include:: integration_pins.rst

Clocks
------

``core_clk`` and ``cfg_clk`` enter at the middle of the north edge. Each has its own tree in the block, and the two share no buffer. The top delivers both pins with their rising edges together (cfg_clk is divided from core_clk, as the plan states): a skew between the two pins adds in full to the single-cycle paths between the domains, which have 1 ns.

The port budgets count from each clock's mean arrival at the block's registers. The top balances the registers that talk to the block's ports on each interface to that arrival, counted from the block's clock pin: a top register clocked at the block's mean arrival launches and captures at the instant that the budgets count from. The timing models hold the block's insertion inside their arcs, so a top that times the block by its Liberty sees the same.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean register arrival (balance to)
     - Earliest and latest register
   * - ``core_clk``
     - SS
     - 271.4 ps
     - 216.6 and 354.0 ps
   * - ``core_clk``
     - FF
     - 194.9 ps
     - 155.9 and 249.4 ps
   * - ``cfg_clk``
     - SS
     - 274.9 ps
     - 180.6 and 334.3 ps
   * - ``cfg_clk``
     - FF
     - 186.1 ps
     - 122.6 and 227.4 ps

The figures are run K's, from ``make handoff`` on its routed block. ``make handoff`` gives each of these with the SDC's derates, in ``build/srg/handoff/compare/clock_latency_CORNER.txt`` (earliest and latest) and the ``flow: handoff`` line of ``build/srg/logs/handoff_ports_CORNER.log`` (mean). ``make check-clock-tree`` gives the same at SS without derates, with the clock gates and macros counted apart. The specification bounds the latest register at 350 ps for core_clk and 420 ps for cfg_clk at SS; ``make check-clock-tree`` reads run K's at 347.6 and 324.7 ps without the derates, which the 354.0 and 334.3 ps above include.

Port budgets
------------

Each budget is part of the clock period, counted from the port clock's mean register arrival in the block (``at_mean_arrival`` in ``constraints/func.sdc``). ``srg_func.sdc`` names the register clock pin that stands for the mean at every corner. An input budget is the time from that edge to the data's arrival at the block pin, so it holds the top's clock-to-output and wire. An output budget is the time the block leaves for the top, from the block pin to the setup of the top's capturing register, which is clocked at the same mean arrival one period later.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, max and min
     - Output, max and min
     - Driver and load the block is timed with
   * - ``up_*`` (upstream)
     - core_clk
     - 400 ps, 0
     - 500 ps, 0
     - BUFx2_ASAP7_75t_L, 4 fF
   * - ``dnN_*`` (downstream)
     - core_clk
     - 400 ps, 0
     - 500 ps, 0
     - BUFx2_ASAP7_75t_L, 4 fF
   * - ``s_axi_*``
     - cfg_clk
     - 1,100 ps, 0
     - 1,100 ps, 0
     - BUFx2_ASAP7_75t_L, 10 fF
   * - ``scan_en``, ``scan_in[0:6]``, ``scan_out[0:6]``
     - core_clk
     - 400 ps, 0
     - 500 ps, 0
     - BUFx4_ASAP7_75t_L, 10 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - cfg_clk
     - 400 ps, 0
     - 500 ps, 0
     - BUFx4_ASAP7_75t_L, 10 fF

An input minimum of 0 means that the block meets hold for data that changes at the pin no earlier than the mean arrival edge. An output minimum of 0 means that the block's outputs change no earlier than that edge, and the top's wire and capturing register must meet their own hold from there. The reset pins are asynchronous, each bounded to one period of its clock (1 ns for ``core_rst_n``, 2 ns for ``cfg_rst_n``) with no hold check. In shift mode every port has 4 ns of the 10 ns period on either side.

Resets
------

Each reset pin is active low and asynchronous, and goes through a synchronizer on its own clock, so the clock must run while the pin is low, and the pin must stay low for at least four cycles of that clock. The specification sets no order between the two resets. At the ports:

.. list-table::
   :header-rows: 1

   * - Reset
     - At entry
     - While held
     - At exit
   * - ``core_rst_n`` alone
     - ``up_ready`` and every ``dnN_valid`` fall once the reset has passed the synchronizer, a cycle before the logic behind them enters reset
     - the upstream port takes nothing and the downstream ports send nothing; the AXI port keeps working, registers and the active payload table keep their contents, and status reads show the core side's reset values
     - ``up_ready`` and ``dnN_valid`` rise in the cycle after the last edge at which the logic is held. A beat offered in that first cycle is taken. The streams restart on the same allocation at the next MTP header
   * - ``cfg_rst_n`` alone
     - the AXI ready and valid outputs fall once the reset has passed the synchronizer, and AXI transactions in flight are dropped
     - registers return to zero, which disables every stream and clears the active payload table; the downstream ports send the idle pattern, and ``up_ready`` stays high
     - the AXI readies rise in the cycle after the last edge at which the register logic is held; an access offered in that first cycle is taken. Software programs the table and the streams again
   * - both
     - both of the above, each on its own clock
     - no port handshakes
     - each port opens as above on its own clock; the block then waits for its settings before a stream runs

The AXI interconnect in front of the block must be reset with ``cfg_rst_n``, since the block drops what is in flight.

Scan
----

The block has eight scan chains, stitched by placement after synthesis. Chains 0 to 6 hold core_clk flip-flops and chain 7 holds cfg_clk flip-flops, so no chain crosses a clock and none has a lockup latch. The reset synchronizer flip-flops are on no chain. The top holds ``scan_en`` at 0 in functional mode.

In shift mode (``srg_shift.sdc``) ``scan_en`` is 1 and both clocks run at 100 MHz, in phase at the block's pins.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length (flip-flops)
     - Inverts from scan_in to scan_out
   * - 0 to 6
     - core_clk
     - 2,683 each
     - yes
   * - 7
     - cfg_clk
     - 1,025
     - yes

The lengths are run K's routed netlist (``make check-scan-shift`` in ``make signoff``, 64 bits through each chain with none wrong). ``make check-scan-shift`` traces each chain of the routed netlist from its ``scan_in`` pin and prints its length and whether it inverts, then shifts a pattern through all eight chains in simulation. The kit's scan flip-flops have only an inverted output, so whether a chain inverts depends on the number of its stages.

Power
-----

The block's supply pins are its M7 straps, VDD and VSS, each 0.544 um wide and running the full height of the core. They come in VSS and VDD pairs, 0.544 um apart, one pair every 10 um across the core (``flow/srg/power.tcl``); the pin table above counts them and ``srg_straps.csv`` gives each one. The block uses no layer above M7, so the top feeds the straps from M8 with V7 cuts along their length. Fed only at the ends, a strap would drop far more than the budget allows (``doc/floorplan.rst``, Power grid).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Command
   * - Power on the workload, at TT
     - 53.7 mW
     - ``signoff run signoff/srg.toml --only power,ir --out build/signoff/handoff``, figure ``power_mw``
   * - Current per rail, VDD and VSS
     - 76.7 mA
     - ``power_mw`` divided by the typical supply of 0.7 V
   * - Block's static drop, VDD and VSS
     - 4.30 mV (0.61%) and 4.44 mV (0.63%)
     - the same run, figures ``ir_drop_mv`` and ``ir_drop_pct``
   * - Drop left to the top of the 3% (21 mV)
     - 16.6 mV
     - 21 mV less the block's larger drop

The figures are run K's ``make signoff`` (the power and ir checks of the whole run, with the same settings as the command given). The grid was sized for the block to take 1% (7 mV) and leave 2% (14 mV) to the top (``doc/floorplan.rst``, Drop budget). Sign-off feeds each rail over the whole length of every M7 strap, and counts the macros' power only as their Liberty views and ``power.macro_mw`` in ``signoff/srg.limits.toml`` state it, so the power and the drop are estimates for the macros' part.

Liberty read-back
-----------------

``make handoff-compare`` (part of ``make handoff``) reads each timing model into ``sta`` in a top of its own, with the block's port budgets from ``constraints/func.sdc`` set as the top sets them: each clock propagated to the block's pin with no tree of its own, inputs delayed by the budget plus the clock's mean register arrival, and outputs by the budget less it. (With ideal clocks ``sta`` moves every arc of the model by the model's clock tree path, so a top times the models with its clocks propagated.) Beside it, ``flow/stages/handoff_ports.tcl`` takes the block's own figures from the same database and parasitics at the same corner. At a few ports of each interface (upstream, each downstream port, AXI) it prints the latest and earliest arrival that meet setup and hold at an input, and the latest and earliest clock-to-output at an output, both from the clock edge at the block's pin, and the difference. The full tables are ``build/srg/handoff/compare/compare_ss.txt`` and ``compare_ff.txt``. A figure whose path passes a macro rests on the macro's typical view and is marked as an estimate. Every port is registered at its pin (``doc/floorplan.rst``, Timing budgets), so no compared path is expected to pass one.

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference, model against block
   * - SS
     - 55.7 ps, the earliest clock-to-output of ``dn3_valid`` (block 406.4 ps, model 462.1 ps)
   * - FF
     - 34.8 ps, the earliest clock-to-output of ``dn3_valid`` (block 260.5 ps, model 295.3 ps)

These are run K's, over 27 ports and with no compared path through a macro. At every compared input the model lets data arrive earlier for hold than the block does (by up to 24.4 ps at SS and 15.5 ps at FF), and at every output its earliest clock-to-output is 29 to 56 ps later than the block's: both make a top that checks hold against the models alone optimistic, as the weaknesses below say. Its latest arrivals for setup are 7.6 to 26.3 ps later and its latest clock-to-output within 12.0 ps of the block's.

What was run and what was not
-----------------------------

``make handoff`` ran on run K's routed block and wrote every view, the GDS copy included; its layer check passed (``PASS check_layers: 0 shapes on V7/M8/V8/M9/V9, 1379 on M7; abstract srg: 425 signal pins, supply pins VDD VSS on M7, obstructions on M1 M2 M3 M4 M5 M6 M7 SLVTP LVTN LVTP SLVTN``), and so did the pin check and the read-back, whose figures are above. The early views (``HANDOFF_STAGE=place`` and ``cts``) ran on earlier databases; none of their figures stands on this page.

Not run: a top-level flow on these views, so no router has read the abstract's pins inside its obstructions, and no top has read the written SDC files; a flat timing of a top with the block's netlist and parasitics; a timing model in shift mode or at TT.

Known weaknesses
----------------

* Both macros have a typical view only. The block's SS and FF timing, and so the timing models, take the macros at typical with a 10% derate, and their power at typical.
* The timing models cover func mode only, at SS and FF. Shift mode is timed only inside the block.
* Each arc of a timing model has one delay table, which the top's timer takes as both the earliest and the latest delay. The model's shortest clock-to-output is therefore its longest, later than the block's own shortest, so a top that checks hold against the models is optimistic by that difference. The trials also found the models' setup and hold figures a little optimistic against the block's derated ones. Run K's read-back gives both differences (up to 55.7 ps at SS and 34.8 ps at FF, above); the top should check hold at its ports against the flat netlist and parasitics, not the models alone.
* The abstract carries no antenna figures, so the top's antenna check cannot see the gate area behind the block's pins.
* The abstract's obstructions cover the whole die on M1 to M7, so the top routes nothing over the block below M8.
* ``srg_func.sdc`` and ``srg_shift.sdc`` name a register clock pin inside the block as each clock's reference, chosen on the routed block: a new route of the block can pick another register.
