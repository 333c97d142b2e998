Run H: the ECO round in a stage of its own
==========================================

Run H takes run G's routed block through the ECO round again, now a stage of its own (``make eco``, ``flow/stages/eco.tcl``), then fill, GDS, the sign-off command and the own checks. RTL dc1d3c8 (STREAM_SYMBOLS = 4, die 271.674 x 181.440 um), 8 threads, seed 1, in run G's build folder.

How it was built
----------------

The ECO round had run at the end of the detail_route stage, in the router's session. It now has a stage of its own, so ``flow/stages/detail_route.tcl`` lost its lines after ``save_stage detail_route`` and the stamp of that stage changed. Its remaining lines, and every input of the stages before it, are run G's, so run G's ``detail_route.odb`` (the routed block before its ECO round, which that stage saved) was kept: once ``make build/srg/detail_route.stamp`` had written the new stamp, and reported no earlier stamp changed, the database was touched so that make would not route it again. A build from a clean checkout routes it again; at a pinned thread count the router repeats its result.

``make gds`` ran the eco, finish and gds stages on commit 023dbe0. Commit bf7fe21 emptied ``signoff/pending`` from the round's own figures, and a ``make signoff`` on it was stopped 19 minutes in (The GDS, below). ``make signoff`` then ran on commit eccdc73, which streams the GDS from a copy of the DEF; the round's inputs are the same at all three commits.

A first attempt, on commit 8de87ed without its slew split, removed only the wires of the nets that the round changed (397 of them) and routed in the new session. The router read the kept wires and laid new ones over them: its first pass reported 0 markers at 20% and 1,115,526 at 30% (7 minutes in), still 1,115,526 at 50%, and the run was stopped there, 36 minutes after it began. Run E's trials of a route in a session of its own had met the same (1,207,856 markers a third into the first pass).

What changed from run G, and why
--------------------------------

- Why run G's route left nets open. In run G's ECO database the 147 hold-buffer output nets among sign-off's 148 open nets have neither a wire nor a route guide; every hold-buffer net of that database with a wire has two guides or more. The round had opened the global router's incremental mode after its repairs, just before legalizing. The global router routes only the nets that change while that mode is open, so the buffers that legalization moved got guides and the others none, and the detailed router routes no net without a guide. The incremental mode now opens before the round's first edit.
- A check on wires and guides. The stage fails when a net with two or more pins has no route guide before the route or no wire after it (``flow/srg/check_routed.tcl``). On run G's ECO database the wire check fails on 148 of 83,387 nets, sign-off's count of opens; on run G's routed block before the round it passes on 83,031 nets; ``make check-cases`` sees it fail on a netlist with no wires (``tests/cases/routed_open.tcl``). A wire that stops short of a pin is not seen by it; sign-off's lvs traces those.
- The round routes the whole block again. In run G's round, in the full route's session, the router read every guide again, took up the whole die in its first pass (4,375 markers) and took 54.8 minutes, and sign-off's drc check then found 22,661 V1.M2.EN.2 markers, 21 corner spacings and 12 missing shapes on 107 windows where run F's block before its round had passed. In a session of its own with only the changed nets' wires removed, the router laid new wires over the kept ones (the first attempt above). So the round now removes every signal wire after its edits and routes the block again from the guides that the full route wrote back (``-save_guide_updates``) and the new guides of the changed nets.
- Slew split (``flow/srg/slew_split.tcl``). ``repair_design`` on the routed parasitics reported run G's 8 slew misses as 8 nets repaired and inserted nothing, in func mode and with scan_en free alike (a scratch session on run G's ECO database): it times a routed net on its own Steiner estimate, where those nets read within the limit. Each signal net with a pin over the limit on the routed parasitics now gets a BUFx4 halfway between its driver and those pins, which it drives. On run G's ECO database it split 5 nets and left no pin over the limit on its estimates. A first draft set a lower limit on the whole design for a margin. That limit also reached pins that have no limit of their own (the macros' mask inputs, the AXI response ports), so the draft buffered two tie nets (256 and 48 macro pins) and the timer then read 307 misses. The split now takes the timer's own violators and leaves tie nets alone.
- Hold margin 8 ps (run G: 5), since the route that follows the repair lays every wire anew.

Figures by stage
----------------

Timing is at SS and FF with the func constraints on the round's own extraction (``flow:`` lines of ``build/srg/logs/eco.log``). The global route and detailed route are run G's.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - routed block before the round (run G's ``detail_route.odb``)
     - 40 hold endpoints in func and 39 in shift, 59 slew misses, latest core_clk register 374.4 ps
   * - clock changes
     - 10 macro clock gates set beside their pins; 1 clock net over 60 ps at SS, split; cfg_clk mean 281.1 ps, core_clk mean 286.2 ps, no root buffer added or removed
   * - repairs
     - ``repair_design``: 10 buffers in 17 nets; slew split: 9 pins over the limit on 6 signal nets, 6 split; hold, func: 1,346 endpoints under the 8 ps margin, worst -23.8 ps, 812 buffers; hold, shift: 10 endpoints, 10 buffers
   * - route
     - 1,302 cells new, resized or moved, 2,589 nets changed, all 81,711 signal wires removed; every net had guides; markers after each pass 31,661, 4,425, 3,352, 211, 9 and 0; 748,986 um of wire; 105.1 minutes at a peak of 18.9 GB
   * - after the round
     - every one of 84,331 signal nets with two or more pins has a wire; no hold endpoint under 0 in either mode, no slew or capacitance miss; latest core_clk register 373.3 ps; 0 antenna violations; worst hold slack +3.75 ps (``build/srg/eco.timing``)

The stage took 137 minutes (8,223 s), of which 105 the route. Fill and the final database took 6.7 minutes, the GDS 24 seconds.

The round's lines:

::

   flow: eco before: hold_func 40, slew 59, capacitance 0, hold_shift 39; unbuffered inputs 0; latest core_clk sink 374.4 ps
   flow: eco 0 port registers moved beside their pins, 0 chain ends restitched
   flow: eco 10 macro clock gates beside their pins
   flow: 1 clock nets over 60.0 ps, 1 split
   flow: eco cfg_clk mean 281.1 ps, core_clk mean 286.2 ps: 0 root buffers added, 0 removed
   [INFO RSZ-0038] Inserted 10 buffers in 17 nets.
   flow: 9 pins over the slew limit, 6 signal nets, 6 split
   [INFO RSZ-0046] Found 1346 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 812 hold buffers.
   [INFO RSZ-0046] Found 10 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   flow: eco 1302 new, resized or moved cells
   flow: eco 2589 nets changed; all 81711 signal wires removed; every net has guides
   flow: eco routed the block again, 0 violations left
   flow: each of the 84331 signal nets with two or more pins has a wire
   flow: eco after: hold_func 0, slew 0, capacitance 0, hold_shift 0; unbuffered inputs 0; latest core_clk sink 373.3 ps

In func mode the worst hold slack was +8.0 ps after the repair, on its parasitics, and +3.75 ps after the route, on the second extraction: the new route moved the nearest paths by up to about 4 ps, inside the margin.

The GDS
-------

The first ``make signoff`` on this block (commit bf7fe21) reported, before it was stopped 19 minutes in to restream the GDS:

::

   FAIL  lvs          6 of 7 items passed, 693 s
           fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS: on M2 at 118.554 13.617 um, on M2 at 224.574 18.477 um, on M2 at 56.994 37.377 um, on M2 at 13.116 53.577 um, on M2 at 50.736 71.937 um and 11 more
   PASS  electrical   13 of 13 items passed, 847 s
   PASS  parasitics   3 of 3 items passed, 853 s
   PASS  slack        36 of 36 items passed, 858 s

and size, design, placement, structure, grid, bench, crossings, coverage, equiv, macros, corners and power passed. The opens of run G were gone. The five points named lie on pins of SDFHx1 flip-flops, 117 nm above the cell's origin, and the GDS stage's log had KLayout's warning ``Joining path (or parts of it) because of short-edged begin or end segments (layer M2 ...)`` 17 times, at the same places (its first points in the reader's 0.25 nm units: 899316,73908 is 224.829, 18.477 um). Net ``_007108_`` shows the pattern: ``VIA23 ( 224580 * ) ( 224577 * 0 )``, an M2 path whose last segment is 3 nm long and ends with no extension. KLayout's DEF reader joins such a path into one with the end extensions of the whole path, so the half-width extension that the database gives the inner end of the last long segment (down to 224.571 um) is lost. The GDS stage now streams a copy of the DEF in which every path is written as two-point segments (``flow/def_split_paths.py``), which KLayout takes as they are. On run H's DEF the two GDS files differ, layer by layer in the top cell, by exactly 17 M2 pieces of 6 x 18 nm that the copy adds and nothing that it takes away (a KLayout comparison in a scratch session), and the stage logs no ``Joining path`` warning. Run G's 12 missing shapes include three of these points, so they were most likely the same fault (run G's GDS log was not kept); run F's routed block had none.

Sign-off
--------

``make signoff`` on commit eccdc73 restreamed the GDS and ran ``signoff run signoff/srg.toml -j 12 --record`` from 08:32 to 09:12, then the own checks. Its lines, in the order printed (notes left out):

::

   PASS  lock         2 of 2 items passed
   PASS  size, placement, structure, design, grid, bench, coverage, equiv, crossings
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners, macros, power, ir, gatesim, exceptions, constrained
   PASS  clocks       16 of 16 items passed
   PASS  sdc, mutants
   FAIL  drc          3 of 8 items passed, 1787 s
           fail rule/M2.S.2: 1 of 'Min. spacing between two M2' edges, when one edge is > 36 nm : 25nm' at (228.52, 43.95) in srg; stock blocks have none
           fail rule/M2.S.6: 9 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
           fail rule/M3.S.6: 9 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...; stock blocks have none
           fail rule/V1.M2.EN.2: 22796 of 'enclosure of V1 by M2 on one side : 5nm' at (73.05, 111.28) in srg, (73.31, 114.29) in srg, (75.57, 112.81) in srg and 22793 more; stock blocks have none
           fail rule/V1.S.3: 3 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' ...; stock blocks have none
   FAIL  routing      6 of 17 items passed, 2114 s
           fail rules/Corner_Spacing/M2 to M5: 33, 25, 32 and 18
           fail rules/Lef58EolKeepOut/M2: 3, rules/Metal_Spacing/M2: 1 (one clock leaf net of stream 0's serializer)
           fail rules/Min_Area/M2: 21379 in .../routing/violations.txt: _000076_ at 14.841 157.221 um, ... and 21376 more
           fail rules/Min_Area/M3 to M6: 1577, 1661, 886 and 37
   PASS  rtl          6 of 6 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=71558 die_area_um2=49293 core_area_um2=48318 cell_area_um2=14264 wire_length_um=7.4899e+05 power_mw=54.275 period_ns=1 setup_slack_ns=0.014601 hold_slack_ns=0.00375 timed_endpoints=83212 exceptions=8 excepted_endpoints=8 max_delays_ns=13
   SIGNOFF FAIL srg (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing, slew, capacitance, clocks, parasitics and lvs pass: hold +3.75 ps and setup +14.6 ps at their worst corners, the same to the picosecond as the ECO round's own figures. The former pending rows (slack, electrical) pass, so the empty pending list stands. Static drop is 6.93 mV (0.99%) on VDD and 5.95 mV (0.85%) on VSS at 54.3 mW, fed over the 27 M7 straps of each rail (the ir check's logs).

Why drc and routing fail. The saved ECO database has no patch wire. ``write_def`` of run G's routed block before the round (``detail_route.odb``, this run's input) has 138,996 ``RECT`` patches in its nets, among them the M2 end caps beside V1 cuts (``NEW M2 ( 55305 30195 ) RECT ( -23 -9 0 9 )``), and no VIA12 written straight under a VIA23; ``eco.odb`` has no patch, and 31,033 VIA12 cuts with a VIA23 on top and no M2 between (``( 55305 30195 ) VIA12 VIA23``, at the same pin). The three markers looked at in the drc report are such points: the M2 around the V1 cut is only the two vias' own 28 x 18 nm pads. The router counted no violation, so it most likely had patched them, and the patches went afterwards. The round saved its database after its last ``extract_parasitics``, and that command rewrites every wire without its patches. On ORFS's gcd example for ASAP7 (routed by ORFS's own flow in a scratch folder), ``write_def`` counted 507 patches and no stacked VIA12 and VIA23 before ``extract_parasitics``, and none and 141 after; ``check_placement`` and ``check_power_grid`` before it left them alone, and a second detailed route of that example kept its patches whether or not it saved its guides, ran after an extraction, ran inside the global router's incremental mode, or followed a hold repair of 39 buffers. Run G's round extracted before its route and saved after it, and failed drc on the same rule (22,661 V1.M2.EN.2). The finish stage saves before it extracts, which fits run F's block before its round passing. The round now saves ``eco.odb`` before its last extraction (``flow/srg/eco.tcl``); that has not run yet. The first attempt's 1,115,526 markers likely have the same cause, since it routed on wires that the round's first extraction had rewritten. Two more scratch routes of the gcd example point that way: after a hold repair of 39 buffers, with the wires of the 231 changed nets removed and the others kept, a route in a session that had read a SPEF extracted in another session ended with 0 violations, every net wired and 555 patches (102 s), while the same route after ``extract_parasitics`` in its own session reported pins not reached (``net100 4 pin not visited``) on many nets. So a round that takes its parasitics from an extraction in a session of its own could route only its changed nets; that was not tried on the block.

Own checks
----------

After the command, ``make signoff`` ran the own checks on run H's block (``build/srg/own_checks.txt``):

::

   PASS check_layers: 0 shapes on V7/M8/V8/M9/V9, 1367 on M7; 24 layers in the technology LEF against 24 expected
   PASS check_vt_mix: SLVT 5.6% of 84518 standard cells (limit 25%)
     core_clk sinks  19085  mean  293.4  min  155.2  max  373.3  skew 218.1 ps  (limit 350, latest g_stream[2].u_unpacker.u_packer.excess[0]$_SDFF_PP0_/CLK)
              register    18784  min  246.3  max  373.3
              clock gate    285  min  155.2  max  270.4
              macro          16  min  275.3  max  341.5
     cfg_clk  sinks   1161  mean  282.3  min  190.8  max  324.9  skew 134.0 ps  (limit 420, ...)
     cfg_clk mean minus core_clk mean -11.2 ps (target within 30)
   FAIL check_clock_tree: core_clk max 373.3 ps, cfg_clk max 324.9 ps, mean gap -11.2 ps
   PASS check_reset_x: 14 control outputs known on all 32 cycles after release
   PASS check_scan_shift: 64 bits through each of 8 chains, longest 2683

The floorplan check, the last line of the own-checks recipe, did not run, because make does not run a recipe whose prerequisite (the clock tree check) failed; it now has a target of its own (``check-floorplan-routed``). Run by hand on the same ``final.odb`` it passed: ``check_floorplan: floorplan, pins, macros, chains, output port flip-flops and layers as specified``, 186 registered output ports on 186 flip-flops, the worst 29.6 um from its pin.

The insertion target stays missed (373.3 ps against 350, design review R25), now the only own check that fails.

Hand-off
--------

``make handoff`` ran on run H's routed block while the sign-off command ran, and once more after the GDS had been restreamed, which copied the new GDS and ran its layer check again. Every view was written, the layer and pin checks passed, and the read-back's largest difference between the timing models and the block is 58.3 ps at SS and 35.7 ps at FF, both on the earliest clock-to-output of ``dn3_valid``. ``doc/integration.rst`` now carries run H's figures.

What was not run
----------------

- The fix (the round saves before its last extraction) has not run on the block; drc and routing fail on run H.
- No ``make signoff`` ran on a block that kept its patches, so no run has passed every check.
- CI (``.ci/run``) ran on a clean clone with an empty HOME at commit 023dbe0 and passed (27 minutes, beside the ECO route). It ran again at eccdc73 and passed (25 minutes); the commits after it change the records, ``flow/srg/eco.tcl`` and the own checks' targets, which ``make ci`` does not run.
