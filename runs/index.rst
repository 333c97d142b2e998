Runs
====

Each row is one run of the flow on the full ``srg`` block, at W = 8 up to run D and at W = 4 from run E, at 8 threads up to run N and 12 from run O, and seed 1. Timing is at SS with the func constraints. Placement and clock-tree figures use the flow's wire estimates, not extracted parasitics. The record behind each row is named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial synthesis, W = 8, 12, 16
     - synthesis
     -
     -
     -
     -
     -
     - 11,990 / 13,472 / 14,880
     - trial_synthesis.rst
   * - trial synthesis at W = 4, 8, 12, 16 (RTL 7ff8157)
     - synthesis
     -
     -
     -
     -
     -
     - 10,697 / 12,047 / 13,555 / 14,938
     - trial_synthesis.rst
   * - first placement
     - detailed placement
     - -3.9
     - -7.7
     -
     -
     -
     - 13,558
     - placement.rst
   * - placement with scan enable buffered
     - detailed placement
     - -2.6
     - -10.2
     - +18
     -
     -
     - 13,746
     - placement.rst
   * - first clock tree
     - clock tree, repaired
     - -12.5
     - -96
     - -12
     -
     -
     -
     - clock_tree_draft.rst
   * - first global route, at e99c1a4
     - pin access
     -
     -
     -
     -
     -
     -
     - global_route_pin_access.rst
   * - pin access with shortened macro rail
     - pin access
     -
     -
     -
     -
     -
     -
     - global_route_pin_access.rst
   * - second clock tree
     - clock tree, repaired
     - -9.1
     - -29.1
     - +5.0
     -
     -
     -
     - clock_tree_second.rst
   * - A: upright macros, 16 um channels, frozen RTL
     - global route, stopped
     -
     -
     -
     - 80 after 50 rounds
     -
     -
     - upright_floorplan.rst
   * - C: 24 um channels, guides by part of stripe, RTL 0570299
     - global route; detailed route crashed
     - -0.35
     - -0.35
     - +0.9
     - 0
     -
     - 15,402
     - upright_floorplan.rst
   * - D: V9 and Pad removed, late branches trimmed, RTL cf62ed1
     - global route
     - +0.36
     - 0
     - -14.4 (FF)
     - 0
     -
     - 15,473
     - upright_floorplan.rst
   * - D: detailed route (five passes), fill, GDS, whole sign-off run
     - GDS, signed off with open items
     - +23 (extracted)
     - 0
     - -2.9
     - 0
     - 3 markers
     - 15,473
     - signoff_first.rst
   * - E: W = 4, second freeze, RTL dc1d3c8
     - global route
     - +3.6
     - 0
     - -2.7
     - 0
     -
     - 14,085
     - run_e.rst
   * - E: detailed route, full passes
     - detailed route, 0 violations after 8 passes
     -
     -
     -
     -
     - 0 markers, 0 antenna violations
     - 14,085
     - run_e.rst
   * - F: W = 4, flow of commit b421587 to global route, 8d028ad after it
     - global route
     - +1.1
     - 0
     - -27.0
     - 0
     -
     - 14,134
     - run_f.rst
   * - F: detailed route and ECO round
     - detailed route, 0 violations after 8 passes; ECO repairs made, its route stopped (out of memory)
     -
     -
     - +3.0 after the ECO repairs, not routed
     -
     - 0 markers, 0 antenna violations before the ECO
     -
     - run_f.rst
   * - F: filled without the ECO, sign-off measurement
     - GDS and a sign-off run outside the project's folder
     - met at SS
     -
     - -16.3 at FF
     -
     - pass on 107 of 532 windows
     -
     - run_f.rst
   * - G: global route splits slow clock nets, flow of commit c479d89 from the tree stage
     - global route
     - +2.0
     - 0
     - -5.5
     - 0
     -
     - 14,167
     - run_g.rst
   * - G: detailed route and ECO round
     - ECO database, 0 violations counted after the ECO route but 148 nets open (sign-off lvs)
     - +14.0 (extracted)
     - 0
     - -16.3 at FF (extracted)
     -
     - 0 markers, 0 antenna violations before the ECO
     -
     - run_g.rst
   * - H: ECO round as a stage of its own, routing the whole block again, on run G's routed block
     - GDS and ``make signoff``: SIGNOFF FAIL on drc and routing (the saved ECO database had lost its patch wires to the last extraction); 26 checks pass, slack, electrical, clocks and lvs among them
     - +14.6 (sign-off)
     - 0
     - +3.75 (sign-off)
     -
     - fail: 22,796 V1.M2.EN.2 on 107 of 532 windows; 0 router markers
     - 14,264
     - run_h.rst
   * - I: the ECO round saves its database before its last extraction, on run G's routed block (commit 0236080)
     - GDS and ``make signoff``: SIGNOFF PASS (28 passed); own checks: the clock tree check fails (core insertion 373.3 ps against 350), scan shift and routed floorplan checks not finished
     - +14.6 (sign-off)
     - 0
     - +3.75 (sign-off)
     -
     - pass on 107 of 532 windows; 0 router markers; 138,845 patch wires kept
     - 14,264
     - run_i.rst
   * - J: ``make signoff`` in an empty build folder on commit 0236080, every stage from synthesis
     - GDS and ``make signoff``: SIGNOFF PASS (28 passed); own checks: only the clock tree check fails (core insertion 373.3 ps against 350)
     - +14.6 (sign-off)
     - 0
     - +3.75 (sign-off)
     - 0
     - pass on 107 of 532 windows; 0 router markers
     - 14,264
     - run_j.rst
   * - clock trees with branch loads kept off the macro columns, six trials on run J's tree (scratch)
     - global route, no repairs
     -
     -
     -
     -
     -
     -
     - clock_crossings.rst
   * - ECO round with the clock-crossing step, two trials on run J's routed block (flow not committed in either form)
     - ECO round and finish; own clock tree check only
     - +14.3 and +22.6 (finish stage, SS)
     -
     - -4.77 and -8.05 (probe, FF)
     - 0
     - 0 router markers after the round
     -
     - clock_crossings.rst
   * - K: ``make signoff`` in an empty build folder, the ECO round's clock-crossing step in (stages to detailed route at 0d86a97, ECO onward at 799a9d5)
     - GDS, ``make signoff``: SIGNOFF PASS (27 passed, lock not applicable in the clone); every own check passes (core insertion 347.6 ps); ``make handoff``; ``--release``: SIGNOFF PASS (29 passed)
     - +19.9 (sign-off)
     - 0
     - +0.61 (sign-off)
     - 0
     - pass on 107 of 532 windows; 0 router markers
     - 14,267
     - run_k.rst
   * - timing models set to the block's own figures, on run K's routed block (hand-off only, commit 89c8f76)
     - hand-off views and their read-back over 423 ports at SS and FF
     -
     -
     -
     -
     -
     -
     - timing_models.rst
   * - the kit's macro abstracts as shipped: pin access and the router's checker on run K's databases (scratch)
     - pin access; check of 12 pins on the routed DEF
     -
     -
     -
     -
     - 0 markers at the 12 pins
     -
     - stock_abstracts.rst
   * - L: ``make signoff`` in an empty build folder at a0d777d, with the kit's macro abstracts and 76 spare clusters
     - GDS, ``make signoff``: SIGNOFF FAIL on slack and electrical (26 passed); own checks: the clock tree check fails (core insertion 374.8 ps)
     - -22.06 (sign-off)
     - -22.06
     - -1.527 (sign-off)
     - 0
     - pass on 107 of 532 windows; 0 router markers
     - 14,295 (global route)
     - run_l.rst
   * - M: ``make signoff`` in an empty build folder at 2468cb4, the clock split reading new slews and the ECO round repairing setup
     - GDS, ``make signoff``: SIGNOFF FAIL on slack alone (27 passed; hold -0.056 ps at 2 endpoints); own checks: all pass but the clock tree check, which failed on the spare flip-flops' tied clock pins and passes once it leaves them out (core insertion 346.8 ps); ``make handoff`` passed its read-back
     - +10.96 (sign-off)
     - 0
     - -0.056 (sign-off)
     - 0
     - pass on 107 of 532 windows; 0 router markers
     - 14,313
     - run_m.rst
   * - the hold round: hold repair at a 2 ps margin on run M's ECO database and its extraction, and a route of the changed nets only (scratch)
     - repair: 7 hold buffers, +2.06 ps on the timer's parasitics; route: stopped with DRT-1231 at pins of unchanged nets in every try
     -
     -
     - -0.056 before the repair
     -
     - 2,390 router markers after the first pass, 2,336 after the second
     -
     - hold_round.rst
   * - N: ``make signoff`` in an empty build folder, stages to detailed route at 16f3067 and the ECO round onward at ec140cb, with a 12 ps hold margin in the ECO round (release 1.1)
     - GDS, ``make signoff``: SIGNOFF PASS (28 passed); own checks all pass (core insertion 345.2 ps); ``make handoff`` passed its read-back; ``signoff run --release``: SIGNOFF PASS (29 passed)
     - +10.76 (sign-off)
     - 0
     - +0.363 (sign-off)
     - 0
     - pass on 10 draws, 357 of 532 windows; 0 router markers
     - 14,507
     - run_n.rst
   * - revision 2's bench runs: the three faults before and after their mends, the word write probe, shift clocks, surviving mutants
     - RTL: sign-off's lock, design, bench (16 of 16), coverage and mutants (30 of 30, 20 of 20) pass at 77c843c
     -
     -
     -
     -
     -
     -
     - revision2_bench.rst
   * - O: revision 2 at 12 threads: stages to the clock trees at 55be7f8, then ``make signoff`` from global route, with the threshold swap stage (b5c1c9a) and the shift-mode reset crossing entry (39aed6f)
     - GDS, ``make signoff``: SIGNOFF FAIL (27 passed; failed: slack); shift hold and core insertion (361.8 ps) missed, in ``signoff/pending``
     - +16.7 (sign-off)
     - 0
     - -12.0 shift, +1.8 func (sign-off)
     - 0 after 14 extra rounds
     - pass on the default draw, 107 of 532 windows; 0 router markers
     - 14,834 (sign-off)
     - run_o.rst
   * - P: revision 2, run O's stages to detailed route reused, then ``make signoff`` from the ECO round at 9aa93ab (shift mode read with scan_en free, global route splits taken out ahead of the latest core registers)
     - GDS, ``make signoff``: SIGNOFF FAIL (27 passed; failed: clocks); 6 clock pins at 60.9 ps at TT against 60, in ``signoff/pending``; every own check passes, core_clk's latest register 340.7 ps
     - +13.5 (sign-off)
     - 0
     - +1.3 in both modes (sign-off)
     - 0 (run O's global route)
     - pass on the default draw, 107 of 532 windows; 0 router markers
     - 14,841 (sign-off)
     - run_p.rst
   * - Q: revision 2, run O's stages to detailed route reused, then ``make signoff`` from the ECO round at 90f6f6c (merged clock nets get their driver beside loads across a macro)
     - GDS, ``make signoff``: SIGNOFF PASS (28 passed); clock slew 47.1 ps at TT; every own check passes, core_clk's latest register 341.6 ps; release 1.2
     - +19.0 (sign-off)
     - 0
     - +0.93 in both modes (sign-off)
     - 0 (run O's global route)
     - pass on the default draw and seeds 1 and 2, 235 of 532 windows; 0 router markers
     - 14,833 (sign-off)
     - run_q.rst
