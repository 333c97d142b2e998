Run F: the first run with the ECO round
=======================================

Run F is the whole flow from synthesis on the RTL of the second freeze (commit dc1d3c8, STREAM_SYMBOLS = 4, die 271.674 x 181.440 um), at 8 threads and seed 1, with ``make`` in run E's build folder, where every stage from synthesis ran again because its stamps had changed. It is the first run whose routed block went through the ECO round and the sign-off command. Its detailed route ended with no violation after eight passes. The ECO round ran its analysis and repairs on the routed block, but its route was stopped by the kernel's out-of-memory killer during the router's second pass, so no ECO database exists. The routed block before the round was filled, streamed and put through the sign-off command as a measurement (not a sign-off: it ran from a scratch work tree, outside the project's folder, where the command found no locked limits to compare); it leaves slack, clocks and electrical open, as below.

How it was built
----------------

``make place`` ran on commit d260148; the tree stage then ran twice. The first (commit b93dd86, repeaters every 80 um on clock nets) was stopped after its trims, with the latest register at 356.8 ps on placement estimates, over the limit (``flow/srg/clock.tcl`` gives the figures). The second and kept one ran on commit b421587 and went on through global route. Detailed route and the ECO round then ran as one stage on commit 8d028ad (``make detail_route``): a ``make`` started earlier had begun the detailed route on the older stage script and was stopped after five minutes. The routed database before the ECO (saved by the stage as ``detail_route.odb``) was then filled by ``flow/stages/finish.tcl`` and streamed by ``flow/stages/gds.sh`` by hand, in a work tree of commit 71da15f with its own build folder, and the sign-off command ran there as ``signoff run signoff/srg.toml -j 7 --out build/signoff/preeco``.

Figures by stage
----------------

Timing is at SS with the func constraints: placement estimates up to the tree stage, global-route parasitics at global route, and the extracted SPEF of the routed block in the ECO round and after it (``build/srg/*.timing`` and the ``flow:`` lines of each stage's log). Hold is the worst of SS and FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Minutes
     - Notes
   * - synthesis
     - 71,570
     - 10,796
     -
     -
     - 1.3
     - 19,812 flip-flops, 418 clock gates, 12 macros
   * - scan, global placement, repair
     - 68,694
     - 12,216
     -
     -
     - 6.2
     - 19,806 scan flip-flops, 6 synchronizer flip-flops kept plain; 22 port registers moved beside their pins
   * - detailed placement
     - 68,694
     - 12,216
     - -1.5
     - +18.1
     - 2.8
     - ideal clocks
   * - clock tree and repair
     - 79,536
     - 13,863
     - +1.2
     - +5.0
     - 18.3
     - SLVT 5.8% of cells; 6,070 hold buffers
   * - global route, before repair
     - 79,536
     -
     - -88.2
     - -80.8
     -
     - 0 overflow; 914,229 um of wire; 1,658 hold endpoints
   * - global route, after repair
     - 83,032
     - 14,134
     - +1.1
     - -27.0
     - 72.8
     - SLVT 5.6%; hold repair left 16 endpoints (``RSZ-0064``), 9 of them in stream 3's stager
   * - detailed route
     - 83,032
     -
     -
     -
     - 95.7
     - 31,392, 4,422, 3,203, 133, 7, 1, 1 and 0 markers after eight passes; 0 antenna violations
   * - ECO round, before
     -
     -
     -
     -
     -
     - extracted: 50 hold paths in func, 49 in shift, 57 slew misses, latest core_clk register 393.7 ps
   * - ECO round, repairs
     -
     -
     -
     - +3.0
     -
     - on the round's own extraction, before its route: 307 and 3 hold buffers, 7 slew buffers, 14 clock nets split; 650 cells new, resized or moved
   * - filled, without the ECO
     -
     -
     - +3.1
     - +11.4
     - 6.0
     - the finish stage's extraction at SS only

Global route and its hold repair
--------------------------------

Global route kept half of M2 and a third of M3 in reserve and had no overflow; M2 carried 44% of its tracks, M3 32.6%, M4 27.2%, M5 12.9%, M6 28.6%. Before repair 1,658 endpoints missed hold by up to 80.8 ps, against 1,466 in run E; the macro clock gates beside their pins did not bring the count down. Hold repair in func mode stopped with ``RSZ-0064`` after 92 buffers at -30.7 ps, and the stage ended at -27.0 ps at FF. The worst paths all end in stream 3's stager, at ``g_slot[0].data`` and ``groups[0]``, launched from ``held_high`` registers of the same stager. The two registers hang on different gated branches: at FF the launch clock reaches ``held_high[28]`` at 199.3 ps and the capture clock reaches ``data[60]`` at 271.0 ps, 41.5 ps of it on the last wire of a ``slot_clk`` leaf net. The endpoint had 249 ps of setup slack at SS, so the limit was not setup. The detailed router's first pass left 31,392 markers, against run E's 36,162.

The routed clock before the ECO
-------------------------------

The ECO round extracted the routed block and read it back at both corners. Its first line:

::

   flow: eco before: hold_func 50, slew 57, capacitance 0, hold_shift 49; unbuffered inputs 0; latest core_clk sink 393.7 ps
   flow: eco cfg_clk mean 279.9 ps, core_clk mean 283.3 ps: 0 root buffers added, 0 removed

cfg_clk's mean lies 3.4 ps from core_clk's, so the tree stage's root buffers, now named apart from their nets, hold on the routed block. core_clk does not. Read again at SS without derates on the saved ``detail_route.odb`` and the round's SPEF (a scratch session), the 18,800 core registers arrive from 259.0 to 393.7 ps (mean 293.5 ps): 105 arrive after 350 ps and 1,445 after 330 ps, against a latest register of 332.7 ps on the tree stage's estimates. Of the 105, 78 are in stream 3 and 25 in stream 2 (the rate loops' counters and the line buffers' write data, 350 to 359 ps). The two latest, ``g_stream[3].u_unpacker.flush`` and ``g_stream[2].u_unpacker.u_packer.excess[0]``, sit on leaf nets whose buffer took 100.7 ps into 36.9 fF and whose last wire took 42.9 ps at 140 ps of slew:

::

   clkbuf_5_6__f_core_clk_regs/Y      7 loads  50.0 fF   23.5 ps   1230.6
   clkbuf_leaf_25_core_clk_regs/Y    12 loads  36.9 fF  100.7 ps   1331.3
   g_stream[3].u_unpacker.flush/CLK            slew 140.2  42.9 ps   1374.3

So the routed tree is again later than its estimate on a few wire-bound nets, as in run E, and the late group of 350 to 359 ps lies 20 to 25 ps past the tree stage's figure across stream 3's part of the die.

The ECO round
-------------

The round's own lines (``build/srg/logs/detail_route.log``):

::

   flow: eco before: hold_func 50, slew 57, capacitance 0, hold_shift 49; unbuffered inputs 0; latest core_clk sink 393.7 ps
   flow: eco 0 port registers moved beside their pins, 0 chain ends restitched
   flow: eco 10 macro clock gates beside their pins
   flow: eco clock round 0: 20 nets over 50.0 ps, 14 split
   flow: eco cfg_clk mean 279.9 ps, core_clk mean 283.3 ps: 0 root buffers added, 0 removed
   [INFO RSZ-0034] Found 20 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 20 nets.
   [INFO RSZ-0046] Found 483 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -26.353 | -1765.011 | g_stream[0].u_reframer.u_serializer.frame_first$_SDFFE_PP1P_/D
   final |       0 |     307 |            0 |    +0.1% |   3.001 |   0.000 | g_stream[2].u_line_buffer.u_bank1.u_macro/wd_in[5]
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   flow: eco 650 new, resized or moved cells

No port register needed moving, so global placement's move held through routing. The macro-gate count is of the gates that the procedure set beside their pins, whether or not they had moved; the tree stage had set 16. Hold, which global route's repair had left at -27.0 ps, was repaired to +3.0 ps in both modes on the extracted parasitics, where the same endpoints (the stager's) needed no setup margin.

The router then ran again in the same session. It did not take up only the changed nets: it read the design and all 884,526 guides again, redid pin access (9.4 minutes) and walked the whole die in its first pass (about 22 minutes), which ended with 4,635 markers (1,365 a third of the way in). Six minutes into its second pass, at 17.6 GB, the kernel killed it (``Out of memory: Killed process 28838 (openroad.bin)``), because the sign-off run on the unfixed block, started beside it to save time, took the rest of the machine's 48 GB. ``make`` then deleted both of the stage's databases as its rule says; a hard link made when the round began kept ``detail_route.odb``.

So the round's analysis and repairs work on a routed block, and its route costs about as much as a new detailed route's first two passes, in the router's session or out of it. Three ways have now been tried, each stopped before its end: a new session with every guide kept (1,207,856 markers a third into the first pass, run E's block), a new session with the guides of untouched nets removed (862 and then 1,503 markers by 70% of the first pass, run E's block), and the router's own session (4,635 markers after the first pass, this run). None is known to end clean, and none is fast.

Sign-off
--------

``signoff run signoff/srg.toml -j 7 --out build/signoff/preeco`` in a work tree of commit 71da15f, on the routed block filled without the ECO (its ``final.odb`` and ``final.gds`` made there by hand from the stage's ``detail_route.odb``). The work tree lay outside the project's folder, so the command found no locked limits (``N/A lock``), and its ``signoff/pending`` was still run E's; the run is a measurement, not a sign-off. Its lines, in the order the command printed them:

::

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 57 pins over; worst _090833_/A1 0.4325 ns (at most 0.32), _091017_/A1 0.4324 ns (at most 0.32)
           fail slew/func/TT: 3 pins over; worst _090833_/A1 0.3717 ns (at most 0.32), _091017_/A1 0.3716 ns (at most 0.32)
           fail slew/func/FF: 3 pins over; worst g_stream[3].u_reframer.u_vertical_gate.g_x2.u_icg/SE 0.3678 ns (at most 0.32), _090833_/A1 0.3446 ns (at most 0.32)
           (the same three in shift mode)
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   OPEN  slack        32 of 36 items passed
           fail hold/func/TT: -0.003769 ns (at least 0), g_stream[3].u_unpacker.u_stager.held_high[28]$_SDFF_PP0_/QN to g_stream[3].u_unpacker.u_stager.g_slot[0].data[60]$_SDFF_PN0_/D; 5 of 41410 endpoints miss, by 0.01437 ns in all
           fail hold/func/FF: -0.016329 ns (at least 0), g_stream[1].u_rate_loop.pace_count[10]$_SDFF_PP0_/QN to g_stream[3].u_rate_loop.mvid_half[13]$_SDFFE_PP0P_/SI; 49 of 41410 endpoints miss, by 0.2384 ns in all
           (the same two in shift mode)
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  sdc          21 of 21 items passed
   FAIL  routing      7 of 8 items passed
           fail pending/*: nothing fails under the pending row srg:routing: remove the row
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 48345 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 137.72 ps (at most 60), g_stream[3].u_unpacker.flush$_SDFF_PP0_/CLK; 20 of 19812 pins over
           fail slew/shift/TT: 137.72 ps (at most 60), g_stream[3].u_unpacker.flush$_SDFF_PP0_/CLK; 20 of 19812 pins over
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   FAIL  record       (runs/signoff.csv holds run D's figures; this run did not record)
   figures: ... synth_cells=71558 die_area_um2=49293 core_area_um2=48318 cell_area_um2=14134 wire_length_um=7.5075e+05 power_mw=54.242 period_ns=1 setup_slack_ns=0.003136 hold_slack_ns=-0.016329 timed_endpoints=83212 ...
   SIGNOFF FAIL srg (not signed off): 23 passed; failed: routing, record; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The command's clocks item fails only on clock slew: 20 clock pins over 60 ps at TT, the worst 137.7 ps at ``g_stream[3].u_unpacker.flush``, the register behind the wire-bound leaf net above; its other 14 items pass. The project's own insertion check reads the same register at 393.7 ps against the specification's 350 ps (below), so the insertion target is missed by the own check's reading whatever the command's items say; the two were not reconciled in this session.

Setup passes at every corner in both modes (worst +3.1 ps). Power on the workload is 54.2 mW. Hold fails by up to 16.3 ps at FF on 49 endpoints, the ones that the ECO round repaired before its route was lost. Slew fails on 57 pins at SS; ``_090833_/A1`` and ``_091017_/A1`` read 0.4325 ns. Routing passes its own items and fails only on run E's pending row, which this commit removes. The static drop is 1.23% on VDD (8.59 mV) and 1.11% on VSS (7.80 mV), fed over all 27 M7 straps of each rail. ``scripts/check_clock_tree.tcl`` on the same database and its ``final.spef``:

::

   core_clk sinks  19085  mean  292.5  min  170.8  max  393.7  skew 222.9 ps  (limit 350, latest g_stream[3].u_unpacker.flush$_SDFF_PP0_/CLK)
            register    18784  min  259.0  max  393.7
            clock gate    285  min  170.8  max  272.0
            macro          16  min  267.3  max  343.7
   cfg_clk  sinks   1161  mean  281.1  min  191.3  max  311.3  skew 120.1 ps  (limit 420)
            register     1028  min  203.7  max  311.3
            clock gate    133  min  191.3  max  242.6
   cfg_clk mean minus core_clk mean -11.4 ps (target within 30)
   core_clk insertion 393.7 ps over 350 ps
   FAIL check_clock_tree: core_clk max 393.7 ps, cfg_clk max 311.3 ps, mean gap -11.4 ps

``scripts/check_layers.py`` on its GDS: ``PASS check_layers: 0 shapes on V7/M8/V8/M9/V9, 1436 on M7; 24 layers in the technology LEF against 24 expected``. ``doc/images/srg_routed.png`` is drawn from this GDS.

What was not run
----------------

- No ECO database: the round's route was killed, so nothing after it (fill, GDS, sign-off) ran on a repaired block. ``make gds`` would start the detail_route stage again.
- ``make signoff`` did not run; the sign-off figures above come from a measurement run outside the project's folder, without the locked limits and on the unrepaired block, and ``runs/signoff.csv`` was not written.
- The own checks ran on the unrepaired block only as listed: the clock tree, layer and Vt mix checks (``PASS check_vt_mix: SLVT 5.6% of 83032 standard cells (limit 25%)``). The scan shift, four-state reset and floorplan checks did not run on it.
- ``make handoff`` did not run on a routed block.
- The trials of the ECO route on run E's block (a new session with all guides, and with the untouched nets' guides removed) were stopped in their first pass; neither result is known.
