SRG integration notes
=====================

This page tells the chip's top level what it needs to place, connect, feed and time the ``srg`` block. What the block does, its clocking scheme and its reset phases are in :doc:`plan`, the ports and registers in :doc:`interface`, and the floorplan and grid in :doc:`floorplan`. This page does not repeat them.

The figures on this page are run Q's (``runs/run_q.rst``), the closing run of release 1.2 (revision 2), whose block passes sign-off with every measured target met. They come from ``make handoff`` and ``make signoff`` on its ``build/srg/final.odb`` and ``final.gds``. The block was built from the ECO round on at commit 90f6f6c and signed off at c7f9f94, which changes none of the flow's or the hand-off's inputs. Each figure names the command that gives it.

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
     - ``srg_ss.lib``, ``srg_ss_early.lib``, ``srg_ff.lib``, ``srg_ff_early.lib``
     - timing models in func mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), a late view for max paths and an early view for min paths at each corner (Timing models, below)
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
* The Liberty read-back (``make handoff-compare``), below. It fails when a model is better than the block at any port.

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
     - 277.3 ps
     - 223.8 and 347.4 ps
   * - ``core_clk``
     - FF
     - 199.0 ps
     - 160.1 and 251.5 ps
   * - ``cfg_clk``
     - SS
     - 282.3 ps
     - 195.5 and 359.0 ps
   * - ``cfg_clk``
     - FF
     - 192.9 ps
     - 133.9 and 248.5 ps

The figures are run Q's, from ``make handoff`` on its routed block. ``make handoff`` gives each of these with the SDC's derates, in ``build/srg/handoff/compare/clock_latency_CORNER.txt`` (earliest and latest) and the ``flow: handoff`` line of ``build/srg/logs/handoff_ports_CORNER.log`` (mean). ``make check-clock-tree`` gives the same at SS without derates, with the clock gates and macros counted apart. The specification bounds the latest register at 350 ps for core_clk and 420 ps for cfg_clk at SS. ``make check-clock-tree`` reads run Q's at 341.6 and 349.3 ps without the derates, which the 347.4 and 359.0 ps above include.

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
     - the upstream port takes nothing and the downstream ports send nothing; the AXI port keeps working, registers and the active payload table keep their contents, and status reads show the core side's reset values. SN_MSA0 to SN_MSA5 read zero until the next good MSA, and the output MSA carries MISC0 and MISC1 of zero until then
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

In shift mode (``srg_shift.sdc``) both clocks run at 100 MHz, in phase at the block's pins, and ``scan_en`` carries no case analysis, so shift and capture are both timed. A top that holds ``scan_en`` at 1 by case analysis loses in OpenSTA the clock of every register behind a clock gate (:doc:`plan`, Clocks and resets).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length (flip-flops)
     - Inverts from scan_in to scan_out
   * - 0, 1, 3 and 5
     - core_clk
     - 2,700 each
     - no
   * - 2, 4 and 6
     - core_clk
     - 2,701 each
     - yes
   * - 7
     - cfg_clk
     - 1,025
     - yes

The lengths are those of run Q's routed netlist (``make check-scan-shift`` in ``make signoff``, 64 bits through each chain with none wrong). ``make check-scan-shift`` traces each chain of the routed netlist from its ``scan_in`` pin and prints its length and whether it inverts, then shifts a pattern through all eight chains in simulation. The kit's scan flip-flops have only an inverted output, so whether a chain inverts depends on the number of its stages.

Power
-----

The block's supply pins are its M7 straps, VDD and VSS, each 0.544 um wide and running the full height of the core. They come in VSS and VDD pairs, 0.544 um apart, one pair every 10 um across the core (``flow/srg/power.tcl``); the pin table above counts them and ``srg_straps.csv`` gives each one. The block uses no layer above M7, so the top feeds the straps from M8 with V7 cuts along their length. Fed only at the ends, a strap would drop far more than the budget allows (``doc/floorplan.rst``, Power grid).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Command
   * - Power on the workload, at TT
     - 55.2 mW
     - ``signoff run signoff/srg.toml --only power,ir --out build/signoff/handoff``, figure ``power_mw``
   * - Current per rail, VDD and VSS
     - 78.8 mA
     - ``power_mw`` divided by the typical supply of 0.7 V
   * - Block's static drop, VDD and VSS
     - 4.9 mV (0.70%) and 5.56 mV (0.79%)
     - the ir check's items ``drop/VDD`` and ``drop/VSS``
   * - Drop left to the top of the 3% (21 mV)
     - 15.4 mV
     - 21 mV less the block's larger drop

The power and both drops are from run Q's ``make signoff``, whose power and ir checks ran with the same settings as the command given, and are read from its own report (``build/signoff/srg/report.json``). The VDD drop is highest at ``delaybuf_8_core_clk`` (165.0, 160.1 um) and the VSS drop at ``clkload54`` (189.1, 74.0 um). The grid was sized for the block to take 1% (7 mV) and leave 2% (14 mV) to the top (``doc/floorplan.rst``, Drop budget). Sign-off feeds each rail over the whole length of every M7 strap, and counts the macros' power only as their Liberty views and ``power.macro_mw`` in ``signoff/srg.limits.toml`` state it, so the power and the drop are estimates for the macros' part.

Timing models
-------------

Each corner has two Liberty views of the one cell ``srg``, with the same pins and arcs. The late view (``srg_ss.lib``, ``srg_ff.lib``) gives each output its latest clock-to-output, and the early view (``srg_ss_early.lib``, ``srg_ff_early.lib``) its earliest. Both views give each input the same setup and hold constraints. Every arc is set to the block's own figure at that corner, timed flat on the routed netlist and its parasitics with the SDC's derates (5% on cells and nets, 10% on the macros). ``flow/stages/handoff_liberty.tcl`` first writes a model with ``write_timing_model`` (kept as ``model/srg_CORNER_written.lib``), then times that model in a top of its own in ``sta`` and moves each of its arcs onto the block's figure. The writer's own model is not handed over. It leaves out the derates, takes the latest delay for the earliest clock-to-output as well, and turns the reset pins' max-delay bound into a setup arc that credits the synchronizer's clock insertion (``runs/timing_models.rst``).

A clock-to-output table gives the block's figure at the load that the SDC sets (4 fF on the upstream and downstream outputs, 10 fF on the AXI and scan outputs, plus the pin), and its slope on load is the driver's, scaled by 1.05 in the late view and 0.95 in the early view. The setup and hold arcs are single values that do not change with the slew at the pin. They hold for the SDC's drivers (``BUFx2_ASAP7_75t_L`` at the data inputs, ``BUFx4_ASAP7_75t_L`` at scan and reset). The reset pins have a setup arc alone, from their one-period bound, and no hold arc.

The top reads the late view for max paths and the early view for min paths. In OpenSTA, beside the kit's libraries of each corner:

::

   define_corners ss ff
   read_liberty -corner ss -max srg_ss.lib
   read_liberty -corner ss -min srg_ss_early.lib
   read_liberty -corner ff -max srg_ff.lib
   read_liberty -corner ff -min srg_ff_early.lib

A top that reads only the late view takes the latest clock-to-output for hold as well, which is optimistic by up to 84.9 ps at SS (``scan_out[2]``). The models already hold the block's derates, so a top that derates every cell counts them twice at the block's arcs, which is pessimistic but safe. The top must still add its own clock tree to the block's clock pins, propagated (with ideal clocks ``sta`` moves every arc of the model by the model's clock tree path), its own clock uncertainty (the models hold none), and its own derates on its own cells and wires. It should also time the block's inputs with the slews that its drivers really give, where they are slower than the SDC's drivers.

Liberty read-back
-----------------

``make handoff-compare`` (part of ``make handoff``) reads both views of each corner into ``sta`` in a top of its own, with ``-max`` and ``-min`` as above, and sets the block's port budgets from ``constraints/func.sdc`` as the top sets them: each clock propagated to the block's pin with no tree of its own and 30 ps and 10 ps of uncertainty, inputs delayed by the budget plus the clock's mean register arrival, and outputs by the budget less it. ``flow/stages/handoff_ports.tcl`` takes the block's own figures from the same database and parasitics at the same corner. At every port but the two clocks (423 ports) and for a rising and a falling transition at the pin, the read-back compares the latest and earliest arrival that meet setup and hold at an input, and the latest and earliest clock-to-output at an output. All of them count from the clock edge at the block's clock pin, an input arrival being taken at the input of the SDC's driving cell.

The read-back fails when any model figure is better than the block's by more than 0.01 ps: a later latest arrival, an earlier earliest arrival, an earlier latest clock-to-output or a later earliest clock-to-output. The views are set to the block's figures, so the difference left is rounding alone, of the Liberty values to 1e-5 ps and of the timer's single-precision times, and 0.01 ps is some fifty times the largest seen. It also fails when a file is missing, when the block has a path that the model lacks, when the ports differ between block and top, or when nothing was compared. ``make check-models-case`` shows it failing on SS views whose ``dn2_ready`` hold constraint is 5 ps lower. That case needs the hand-off models, so it is not part of ``make check-cases``, which CI runs without a routed block.

On run Q's routed block both corners pass. Over 1,604 compared figures at each corner, the worst model-minus-block hold difference is 0.0000 ps at SS and at FF (the early views never let data arrive earlier than the block). A model's setup figure is better than the block's by at most 0.0002 ps, its maximum clock-to-output by at most 0.0001 ps, and its minimum clock-to-output by at most 0.0001 ps at SS and 0.0000 ps at FF. The other 88 figures have no path in either. These are ``scan_en``, twelve bits of ``up_k`` and the two low bits of ``s_axi_araddr`` and ``s_axi_awaddr`` in func mode, the tied outputs ``s_axi_bresp`` and ``s_axi_rresp``, and the resets, which have no hold check. No compared path passes a macro. The block's figures, which are the models' too, are at their tightest on each interface as below (ps, from the clock edge at the block's pin, the capturing edge one period later).

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Latest arrival (setup)
     - Earliest arrival (hold)
     - Clock to output, max
     - Clock to output, min
   * - upstream (``up_*``)
     - SS
     - 1,035.0
     - 180.4
     - 401.0
     - 341.3
   * - upstream (``up_*``)
     - FF
     - 1,052.2
     - 157.9
     - 265.0
     - 227.0
   * - downstream 0
     - SS
     - 858.2
     - 161.5
     - 475.3
     - 343.5
   * - downstream 0
     - FF
     - 955.6
     - 149.5
     - 304.2
     - 227.7
   * - downstream 1
     - SS
     - 854.2
     - 185.6
     - 497.5
     - 358.3
   * - downstream 1
     - FF
     - 948.5
     - 157.5
     - 315.4
     - 237.1
   * - downstream 2
     - SS
     - 890.0
     - 172.9
     - 507.0
     - 343.7
   * - downstream 2
     - FF
     - 970.5
     - 147.2
     - 318.0
     - 226.9
   * - downstream 3
     - SS
     - 881.0
     - 164.3
     - 480.3
     - 342.0
   * - downstream 3
     - FF
     - 960.5
     - 145.7
     - 303.4
     - 224.0
   * - AXI (``s_axi_*``)
     - SS
     - 2,039.6
     - 210.2
     - 450.7
     - 330.1
   * - AXI (``s_axi_*``)
     - FF
     - 2,036.9
     - 156.3
     - 275.7
     - 207.1
   * - scan
     - SS
     - 785.0
     - 218.7
     - 647.6
     - 444.3
   * - scan
     - FF
     - 912.4
     - 167.2
     - 427.6
     - 279.9
   * - resets
     - SS
     - 948.3
     -
     -
     -
   * - resets
     - FF
     - 975.1
     -
     -
     -

Every port's figures, with the block's and the model's value for each transition and how much better the model is, are in ``doc/integration_readback_ss.csv`` and ``doc/integration_readback_ff.csv``. ``make integration-readback`` generates both files from the read-back (``flow/stages/handoff_compare.tcl``). The figures are run Q's, from ``make handoff`` on its routed block with the hand-off scripts of this page. A top whose input drivers or output loads differ from the SDC's should time the block's ports against the flat netlist and parasitics as well.

What was run and what was not
-----------------------------

``make handoff`` ran on run Q's routed block, with the timing models and read-back of this page, and wrote every view, the GDS copy included. Its inputs are those of commit 90f6f6c, which c7f9f94 leaves unchanged. Its layer check passed (``PASS check_layers: 0 shapes on V7/M8/V8/M9/V9, 1495 on M7; abstract srg: 425 signal pins, supply pins VDD VSS on M7, obstructions on M1 M2 M3 M4 M5 M6 M7 SLVTN SLVTP LVTN LVTP``), and so did the pin check and both corners of the read-back, whose figures are above. The early views (``HANDOFF_STAGE=place`` and ``cts``) ran on earlier databases; none of their figures stands on this page.

Not run: a top-level flow on these views, so no router has read the abstract's pins inside its obstructions, and no top has read the written SDC files; a flat timing of a top with the block's netlist and parasitics; a timing model in shift mode or at TT; a timer other than OpenSTA on the timing models; a read-back at loads or input slews other than the SDC's.

Known weaknesses
----------------

* Both macros have a typical view only. The block's SS and FF timing, and so the timing models, take the macros at typical with a 10% derate, and their power at typical.
* The timing models cover func mode only, at SS and FF. Shift mode is timed only inside the block.
* The setup and hold arcs of the timing models are single values, and their clock-to-output tables equal the block's figures at the SDC's loads only. A top whose drivers are slower than the SDC's, or whose loads are far from 4 fF and 10 fF, should also time the block's ports against the flat netlist and parasitics.
* The timing models are safe for hold only when the top reads the early view for min paths. The late view alone is optimistic by up to 84.9 ps at SS at the outputs.
* The abstract carries no antenna figures, so the top's antenna check cannot see the gate area behind the block's pins.
* The abstract's obstructions cover the whole die on M1 to M7, so the top routes nothing over the block below M8.
* ``srg_func.sdc`` and ``srg_shift.sdc`` name a register clock pin inside the block as each clock's reference, chosen on the routed block: a new route of the block can pick another register.
