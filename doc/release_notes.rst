Release notes
=============

Release 1.2 of the SRG block is revision 2, cut at commit c7f9f94, and it is the signed-off release. It passes ``make signoff`` and ``signoff run signoff/srg.toml --release`` on its closing run's block (run Q), and every target of the specification that is measured is met. Releases 1.1 and 1.0 are described below, each with its own commit.

Release 1.2
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Release commit
     - c7f9f94 (flow, constraints and RTL as built and signed off; the ECO round onward ran at 90f6f6c, whose stage inputs are the same, and later commits add records and documents only)
   * - RTL
     - revision 2 (``rtl/``), ``STREAM_SYMBOLS`` = 4, ID 0x53524702
   * - Outline
     - 271.674 x 181.440 um (49,292 um2), M1 to M7, unchanged from release 1.1
   * - Cells
     - 74,140 after synthesis and scan, 89,648 standard cells routed (without fill, taps and decaps), 836 of them in 76 spare clusters, 12 macros
   * - Closing run
     - run Q (``runs/run_q.rst``): ``make signoff`` at 12 threads and seed 1 in one build folder, the stages to detailed route those of run O (commit 39aed6f, reused by their content stamps), the ECO round onward at 90f6f6c
   * - ``make signoff`` verdict
     - ``SIGNOFF PASS srg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``signoff run signoff/srg.toml --release`` verdict
     - ``SIGNOFF PASS srg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``

Setup passes by +19.0 ps at SS and hold by +0.93 ps at FF in both modes, at 55.163 mW and 14,832.5 um2 of cells. Every own check passes: layers, Vt mix (SLVT 5.4%), clock insertion (core_clk's latest register 341.6 ps against 350, cfg_clk's 349.3 ps against 420, means 3.8 ps apart), the four-state reset, scan shift through the eight chains of the routed netlist, the shift clock check (all 19,928 scan flip-flops clocked in shift mode), and the routed floorplan with its port registers and spares.

Changes since 1.1:

- The three faults of release 1.1 below are mended, each with bench runs that fail on release 1.1's RTL and pass on revision 2's (``runs/revision2_bench.rst``).
- Revision 2 adds the RESTART status bit, keeps the sticky status bits through a cfg reset and reads 0x53524702 from ID (``doc/interface.rst``).
- ``constraints/shift.sdc`` leaves scan_en free, so shift timing reaches every scan flip-flop, including those behind clock gates, and ``scripts/check_shift_clocks.tcl`` checks it.
- The word write bound is counted from the edge that takes the completing beat at the pins (8 cycles, less the wait in the symbol FIFO), and the bench prints it.
- The ECO round reads each mode with scan_en free, takes the global route stage's clock splits out ahead of the latest core_clk registers, and places the driver of a merged clock net beside loads across a macro (``runs/run_p.rst``, ``runs/run_q.rst``).

``make handoff`` built every view of the table under Views of 1.1 from run Q's routed block, in about 30 minutes, beside the sign-off run. Its layer check passed (``PASS check_layers: 0 shapes on V7/M8/V8/M9/V9, 1495 on M7; abstract srg: 425 signal pins, supply pins VDD VSS on M7, obstructions on M1 M2 M3 M4 M5 M6 M7 SLVTN SLVTP LVTN LVTP``), and so did the pin check and the read-back of both corners (1,604 figures each, no model figure better than the block's by more than 0.0002 ps). None of the views is committed.

What was run for 1.2:

- ``make signoff`` (run Q) as above, from the ECO round on, with every check of the sign-off command and the own checks.
- ``make handoff`` on run Q's routed block.
- ``signoff run signoff/srg.toml -j 8 --release`` on the same build, with the locked limits in the checkout.
- Sign-off's drc with seeds 1 and 2 on run Q's GDS, beside the release run. Both passed with no judged violation, and with the default draw they covered 235 of the 532 windows (44.2%, ``runs/run_q_drc_draws.txt``).
- ``make ci`` through ``.ci/run`` on a clean clone with an empty HOME (README, Commands).

What was not run for 1.2:

- A build from an empty folder at the release commit. The stages to detailed route are run O's, whose inputs are the same.
- The drc deck on the windows that no draw reached.
- A top level built on the views, a timing model in shift mode or at TT.

The thin margins are hold (+0.93 ps at FF), setup (+19.0 ps at SS) and the core tree's latest register (341.6 ps against 350; the 330 ps aim of the design review is not met).

Faults of release 1.1
---------------------

These faults of release 1.1 (revision 1) are mended in the sources from commit ad4899e on. A top that uses release 1.1 should know them.

.. list-table::
   :header-rows: 1

   * - Fault
     - Effect
     - Bench run that shows it
   * - A stop and a new start of a stream while its port's ``dnN_ready`` is low
     - Once the port takes beats again it sends the skid buffer's groups and then the new BE at once, without BS, VB-ID 0x09 and the two zero groups between them, so a sink reads the new frame inside the old one
     - ``stop_stalled``, ``disable_stalled``
   * - A frame start after lost groups (a cfg reset, a table change or a lost lock during blanking)
     - The stream can start on line 1's BE after a VB-ID with bit 0 clear, so the sink shows a frame one line short and the stream stops again
     - ``lost_groups``
   * - The MSA layout
     - Sent and taken as six groups of the block's own layout, not the DisplayPort layout of nine groups, so a sink reads neither the timing nor the MISC bytes, and a standard upstream MSA is dropped
     - ``msa_layout``, ``msa_length``
   * - Shift mode constraints
     - ``srg_shift.sdc`` holds ``scan_en`` at 1, with which OpenSTA passes no clock through the ASAP7 clock gate, so the shift paths of the 15,698 scan flip-flops behind gates are not timed by it
     - ``scripts/check_shift_clocks.tcl``

Release 1.1
-----------

Release 1.1 of the SRG block is cut at commit ec140cb. It passes ``make signoff`` and ``signoff run signoff/srg.toml --release`` on its closing run's block (run N).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Release commit
     - ec140cb (flow, constraints and RTL as built and signed off; later commits add records and documents only)
   * - RTL
     - second freeze, commit dc1d3c8, ``STREAM_SYMBOLS`` = 4, unchanged since release 1.0
   * - Outline
     - 271.674 x 181.440 um (49,292 um2), M1 to M7
   * - Cells
     - 71,558 after synthesis and scan, 87,192 standard cells routed (without fill, taps and decaps), 836 of them in 76 spare clusters, 12 macros
   * - Closing run
     - run N (``runs/run_n.rst``): ``make signoff`` on a clean clone in a build folder that was empty when it began, at 8 threads and seed 1, with the locked limits beside the clone; the stages to detailed route at commit 16f3067, whose inputs to those stages are the release commit's, and the ECO round onward at ec140cb
   * - ``make signoff`` verdict
     - ``SIGNOFF PASS srg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``signoff run signoff/srg.toml --release`` verdict
     - ``SIGNOFF PASS srg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``

Setup passes by +10.76 ps and hold by +0.363 ps at their worst corners, at 53.700 mW and 14,507 um2 of cells. The lock passes (2 of 2). Every own check passes: layers, Vt mix (SLVT 5.4%), clock insertion (core_clk's latest register 345.2 ps against 350, cfg_clk's 356.2 ps against 420, means 0.3 ps apart), the four-state reset, scan shift through the eight chains of the routed netlist, and the routed floorplan with its port registers and spares. The release run, with the lock beside the clone, passed the lock and the record check, which compared its 16 figures with ``runs/signoff.csv`` as ``make signoff`` had written it (run N's, now committed), and read the static drop at 0.64% on VDD and 0.72% on VSS.

Changes since 1.0, each with its finding in ``doc/design_review.rst``:

- R27: the flow, the GDS stream and sign-off read the kit's two SRAM abstracts as shipped, with no edited copy. Pin access, the route and sign-off's macros, routing, lvs and drc checks pass on them in runs L, M and N (``runs/stock_abstracts.rst``).
- R28: the hand-off has a late and an early Liberty view per corner, each written in a session of its own and set to the block's own figures at all 423 ports, and a read-back that fails on any model figure better than the block's by over 0.01 ps. On run N's block the worst model-minus-block hold difference is 0.0000 ps at SS and at FF, and no figure is better than the block's by more than 0.0002 ps (``runs/timing_models.rst``).
- R29: sign-off's drc ran on run N's GDS with further seeds, each in a folder of its own. The default draw and seeds 1 to 9 each passed with no judged violation, and together they covered 357 of the 532 windows (67.1%) (``runs/run_n.rst``, Drc draws).
- R30: 76 spare cell clusters, 836 cells and 109.7 um2, placed at global placement before the tree and held by the floorplan check (``doc/floorplan.rst``, Spare cells). The clock split at global route now reads its slews after a full delay calculation, without which the spares' run L missed the insertion limit (``runs/run_l.rst``).
- R31: the README's routed picture shows the units, the macros with their names, the straps, the channels and the spares, drawn from run N's GDS.
- The ECO round repairs setup before hold, and keeps 12 ps of hold margin for its full route, where 8 ps left two misses of 0.056 ps in run M (``runs/hold_round.rst``). The own clock tree check leaves out the spare flip-flops' tied clock pins.
- The locked limits bound the die at 49,293 um2 (``signoff/srg.limits.toml``).

Views of 1.1
------------

``make handoff`` built every view into ``build/srg/handoff/`` from run N's routed block, in the same clone, after ``make signoff``, in 581 s:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS, filled and routed, no shape above M7
     - ``srg.gds``
   * - Verilog netlist, plain and with supply pins
     - ``srg.v``, ``srg_pwr.v``
   * - LEF abstract: outline, signal pins on their tracks, VDD and VSS on the M7 straps, obstructions on M1 to M7
     - ``srg.lef``, with ``srg_pins.csv`` and ``srg_straps.csv``
   * - Liberty, func mode, late and early view at SS and at FF, each corner written in a session of its own
     - ``srg_ss.lib``, ``srg_ss_early.lib``, ``srg_ff.lib``, ``srg_ff_early.lib``
   * - SPEF (the kit has one set of RC rules)
     - ``srg.spef``
   * - SDC, one per mode, as the top reads them
     - ``srg_func.sdc``, ``srg_shift.sdc``

Its layer check of the GDS and the abstract passed (``PASS check_layers: 0 shapes on V7/M8/V8/M9/V9, 1211 on M7; abstract srg: 425 signal pins, supply pins VDD VSS on M7, obstructions on M1 M2 M3 M4 M5 M6 M7 SLVTN LVTP LVTN SLVTP``), and so did the pin check and the read-back of both corners (1,604 figures each). None of the views is committed.

What was run for 1.1
--------------------

- ``make signoff`` (run N) as above: every stage, every check of the sign-off command, and the own checks.
- ``make handoff`` on run N's routed block.
- ``signoff run signoff/srg.toml -j 8 --release`` on the same build, at the release commit, with the locked limits beside the clone.
- Sign-off's drc with seeds 1 to 9 on run N's GDS, two at a time.
- ``make ci`` through ``.ci/run`` on a clean clone with an empty HOME at commit f2bd616, in 669 s, after which only documents changed.

What was not run for 1.1
------------------------

- The drc deck on the 175 windows that no draw reached.
- A route of changed nets alone on the routed block: tried on run M's block, it did not converge (``runs/hold_round.rst``).
- A top level built on the views, a timing model in shift mode or at TT.

Open items and margins of 1.1
-----------------------------

No target of the specification is open. The thin margins are hold (+0.363 ps at FF, after the ECO round's route used 11.6 ps of its 12 ps margin on one endpoint), setup (+10.76 ps at SS), and the core tree's latest register (345.2 ps against 350; the 330 ps aim of the design review is not met).

Release 1.0
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Release commit
     - 799a9d5 (flow, constraints and RTL as built and signed off; later commits add records and documents only)
   * - RTL
     - second freeze, commit dc1d3c8, ``STREAM_SYMBOLS`` = 4
   * - Outline
     - 271.674 x 181.440 um (49,292 um2), M1 to M7
   * - Cells
     - 71,558 after synthesis and scan, 84,532 standard cells routed (without fill, taps and decaps), 12 macros
   * - Closing run
     - run K (``runs/run_k.rst``): ``make signoff`` on a clean clone in a build folder that was empty when it began, at 8 threads and seed 1; the stages to detailed route at commit 0d86a97, whose inputs to those stages are the release commit's, and the ECO round onward at 799a9d5
   * - ``make signoff`` verdict
     - ``SIGNOFF PASS srg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
   * - ``signoff run signoff/srg.toml --release`` verdict
     - ``SIGNOFF PASS srg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``

The release run passed the lock (2 of 2) and the record check, which compared its 16 figures with ``runs/signoff.csv`` as committed at the release commit (run J's figures, from before the clock-crossing step; every one within the command's tolerance, hold +0.61 against +3.75 ps and setup +19.9 against +14.6 ps among them); the file now holds run K's. In ``make signoff`` the lock item was not applicable, because the clone had no lock beside it to compare; for the release run the lock was put beside the clone, and it passed. Setup passes by +19.9 ps and hold by +0.61 ps at their worst corners. The drc deck passes on the 107 of 532 windows that the command draws by default, and lvs, routing, electrical and clocks pass every item. Every own check passes: layers, Vt mix (SLVT 5.6%), clock insertion (core_clk's latest register 347.6 ps against 350, cfg_clk's 324.7 ps against 420, means 6.0 ps apart), the four-state reset, scan shift through the eight chains of the routed netlist, and the routed floorplan and port registers.

Views
-----

``make handoff`` built every view into ``build/srg/handoff/`` from run K's routed block, in the same clone, after ``make signoff``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS, filled and routed, no shape above M7
     - ``srg.gds``
   * - Verilog netlist, plain and with supply pins
     - ``srg.v``, ``srg_pwr.v``
   * - LEF abstract: outline, signal pins on their tracks, VDD and VSS on the M7 straps, obstructions on M1 to M7
     - ``srg.lef``, with ``srg_pins.csv`` and ``srg_straps.csv``
   * - Liberty, func mode, at SS and at FF, each written in a session of its own
     - ``srg_ss.lib``, ``srg_ff.lib``
   * - SPEF, one per extraction corner (the kit has one set of RC rules)
     - ``srg.spef``
   * - SDC, one per mode, as the top reads them
     - ``srg_func.sdc``, ``srg_shift.sdc``

Its layer check of the GDS and the abstract passed (``PASS check_layers: 0 shapes on V7/M8/V8/M9/V9, 1379 on M7; abstract srg: 425 signal pins, supply pins VDD VSS on M7, obstructions on M1 M2 M3 M4 M5 M6 M7 SLVTP LVTN LVTP SLVTN``), and so did the pin check and the read-back of both timing models, whose figures ``doc/integration.rst`` gives. None of the views is committed.

What was run
------------

- ``make signoff`` (run K) as above: every stage, every check of the sign-off command, and the own checks.
- ``make handoff`` on run K's routed block.
- ``signoff run signoff/srg.toml -j 12 --release`` on the same build, at the release commit.
- ``make ci`` through ``.ci/run`` on a clean clone with an empty HOME at commit 799a9d5 (538 s), and again at 46af686 (601 s), after which only documents changed.

What was not run
----------------

- The drc deck on the 425 windows outside the command's default draw.
- A top level built on the views.
- A timing model in shift mode or at TT.

Open items and margins
----------------------

No target of the specification is open. The margins that are thin:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Why
   * - Core clock insertion (R25)
     - 347.6 ps at SS against 350; the design review's aim was 330 ps; registers from 250.6 to 347.6 ps
     - The tree is built and balanced on placement estimates that know no macro, and the ECO round corrects the wires that cross a macro column only once routed (``runs/clock_crossings.rst``).
   * - Hold
     - +0.61 ps at the worst corner
     - The ECO round repairs hold to an 8 ps margin on estimates of the nets that it changes, and routes the whole block again.

The block's other weaknesses are listed in the README and, for the top level, in ``doc/integration.rst``.
