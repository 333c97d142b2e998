Clock nets across the macro columns, judged at global route
===========================================================

The core tree's latest registers read about 40 ps later on the routed block than on the tree stage's placement estimates (design review R25). This probe looked for the cause on the tree of run J's clean build (``build/srg/cts.odb`` and ``place.odb``, the same tree as runs F to I to the picosecond) and tried four changes to the tree in scratch sessions, judged on global-route parasitics after the global route stage's clock split. All figures are at SS without derates, read per clock pin as ``scripts/check_clock_tree.tcl`` reads them. The probe's scripts were scratch copies of ``flow/stages/global_route.tcl``, ``flow/srg/clock.tcl`` and ``flow/srg/clock_split.tcl`` and are not in the repository; no repair, detailed route or sign-off check ran on any trial.

Cause
-----

Every slow clock net has its driver on one side of a macro column and some loads on the other, with both ends inside the column's height. The macros block M1 to M4 and M5 and M7 run north to south, so only M6 can cross a column east to west, and the global router mostly goes round on M5 instead. The clearest case is ``clknet_3_1_0_core_clk``, driven from (70.7, 75.3) um west of stream 2's bank 0 (x = 81.1 to 97.8 um), with four of its seven loads east of it:

.. list-table::
   :header-rows: 1

   * - ``clknet_3_1_0_core_clk``
     - Length
     - Worst wire delay
     - Slew at the far load
   * - placement estimate (M5 model)
     - about 140 um
     - 25.7 ps
     - 89.1 ps
   * - global route
     - 217 to 247 um, mostly M5
     - 75 to 99 ps
     - 243 to 321 ps

The M5 model is right per micron (the routed net has 0.169 fF/um against the model's 0.172). The estimate misses the detour, 1.5 to 1.8 times the Steiner length, and since the far loads share it their wire delay grows three to four times. The register-tree nets whose buffers stand on the column's west edge at x = 77.8 um read 1.6 to 2.8 times their estimates the same way. The two latest registers before the split, ``excess[0]`` of stream 2's packer and ``flush`` of stream 3's unpacker, sit in one leaf cluster that straddles the column.

The global route stage's split reads only register, clock gate and macro clock pins, so it never sees the slew at the tree buffers' own inputs (243 to 321 ps at this net's leaf buffers), and where it splits a leaf that the tree stage had padded with a delay buffer it adds one more stage.

Trials
------

- side: each buffer within 4 um of a macro's west or east edge is copied onto its own input net and placed at the centre of its loads beyond the macro, or moved there when it has no load on its own side (26 copied, 80 moved).
- crosstree: the same for every buffer with a load across a macro, leaves first, inside the tree script (94 copied, 98 moved).
- reparent: loads across a macro move to a buffer of the same branch and level on their own side within 60 um, and a copy drives them only where there is none (65 groups moved, 93 copies).
- diameter: ``-sink_clustering_max_diameter 20`` on the tree builder. The tree stage itself ended at a latest sink of 395.3 ps on its estimates, so it was not routed.

Each trial is read against the unchanged tree built and routed the same way (control). Global route, after the split, at 2 threads:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest core register (ps)
     - Core register mean (ps)
     - cfg_clk latest (ps)
     - cfg_clk mean less core_clk mean (ps)
     - Clock buffers, core / cfg
   * - control
     - 384.9
     - 318.3
     - 371.4
     - -6.8
     - 2,723 / 432
   * - side
     - 396.6
     - 322.1
     - 383.2
     - -6.9
     - 2,744 / 434
   * - crosstree
     - 383.2
     - 327.4
     - 403.7
     - +1.7
     - 2,975 / 437
   * - reparent
     - 391.1
     - 326.6
     - 370.6
     - -17.1
     - 3,185 / 436

Every change took the detoured nets away, but each copy hangs a long single-load wire on its parent, so the crossing moves up a level and slows every load of that parent, and the tree stage then pads more early leaves (250 leaf delays in crosstree against 80). The register mean rose by 4 to 9 ps and no change brought the latest register in by more than a single global route's spread: the unchanged tree read 411.4 ps with the stage's repair cells at 4 threads and 384.9 ps without them at 2, with means 3 ps apart. None of the changes goes into the flow.

A change worth a full run keeps leaf clusters and branch loads on one side of a column without lengthening the parents' wires: clustering that splits each cluster by column, or the same-level reassignment of reparent without its copies. Neither was tried. Either should be judged on several global routes or on one detailed route, since one global route's latest register is too noisy to decide it.

Second round
------------

The two forms above were then tried in the same way, each routed at 2 and at 4 threads, which gave the same figures to the tenth of a picosecond (so the spread between the two readings of the unchanged tree came from the tree stage's repair cells, not the thread count).

- reparent without copies moved 60 load groups to a same-level buffer on their own side and left 63 in place. It shortened ``clknet_3_1_0_core_clk`` on global route from 217 um and 74.8 ps of wire to 121 um and 15.4 ps, but the tree stage padded 333 leaves against 80, its own estimate already read 350.6 ps, and after global route the latest core register read 415.5 ps and the mean 323.7 ps, with cfg_clk's mean 30.3 ps after core_clk's.
- the same with the register tree and the core_clk gate tree kept apart as branches (59 groups moved, routed at 2 threads only) read 408.1 ps latest and 329.1 ps mean, its own tree stage 361.1 ps on estimates.
- splitting each leaf cluster that straddles a column (17 of them) onto a new leaf buffer on its parent's net moved the crossing up a level again. The latest core register read 423.4 ps and the mean 325.7 ps, and the split found 48 slow clock nets against 20.

So neither goes into the flow either. A tree that keeps the columns out has to cluster and place its upper levels by side too, not only its leaves, and that was not tried.

Not measured
------------

- Global-route parasitics read the register mean 25 to 30 ps later than run H's extraction, so no figure here is a routed one, and the counts of registers over 350 ps say nothing about the routed block.
- The trial trees had none of the stages' setup and hold repairs, and their legality, hold, setup and congestion were not judged.

On the routed block: the ECO round
----------------------------------

The trials above changed the tree before global route and were judged on global-route parasitics. The crossings were then fixed where they can be measured: in the ECO round, on the extracted parasitics of the routed block, with the whole block routed again after the edits (``flow/srg/clock_cross.tcl``, called from ``flow/srg/eco.tcl``).

On run J's finished block (``build/srg/final.odb`` and ``final.spef``, read at SS without derates), 63 of 18,796 core registers arrive after 350 ps. Every one of them sits below one of two nets:

- ``clknet_5_6__leaf_core_clk_regs``, driven from (77.8, 47.5) um on the west edge of stream 2's bank 0 (x = 81.1 to 97.8 um, y = 1.1 to 85.1 um), with its six leaf buffers all east of the column between x = 100.0 and 122.6 um. The net carried 53.4 fF; its leaf buffers saw 215 to 240 ps of slew and 66 to 74 ps of wire delay, and took 49 to 53 ps each against the usual 22. Below it, the six registers of ``grt_clock_split_0_315435`` (``excess[0]`` of stream 2's packer, ``flush`` of stream 3's unpacker and four bits of stream 3's rate-loop accumulator) read 367.7 to 373.3 ps, and the rest of stream 3's rate loop 350 to 356 ps.
- ``clknet_3_1_0_core_clk`` (the gate tree), whose four loads east of the same column saw 178 to 209 ps of slew; ``bpc10`` of stream 3's reframer read 354.1 ps below it.

The global route stage's split, and the ECO round's, read only sink pins, so neither had touched these nets. The round now reads every load pin of core_clk's tree: a load over the 60 ps limit and over half of its net's worst load slew is a far load. A buffer whose loads are all far, but for the tree builder's dummy loads, moves to the centre of its far loads with its dummy loads; a buffer with near loads as well gets a copy of the same cell on its own input net at the centre of its far loads, and the copy drives them. On run J's routed block that is 20 nets, 9 moves and 11 copies (21 nets, 10 and 12, when cfg_clk's tree was included).

Three rounds were run on run J's routed database (``build/srg/detail_route.odb``), each with the rest of the round unchanged, through the router and the finish stage's extraction:

.. list-table::
   :header-rows: 1

   * - Round
     - Latest core register (ps)
     - Core register mean (ps)
     - cfg_clk mean less core_clk mean (ps)
     - Hold after the round
     - Hold buffers
   * - run J (no crossing step)
     - 373.3
     - 293.4
     - -11.2
     - met
     - 822 (run H's round, which run J repeats)
   * - trial 1: both trees, hold margin 8 ps
     - 349.9
     - 289.0
     - +30.3 (2 cfg_clk root buffers added on the round's estimates)
     - 3 endpoints, worst -4.77 ps
     - 570
   * - trial 2: core_clk's tree only, cfg_clk balanced before the step, hold margin 12 ps
     - 347.0
     - 288.3
     - -5.7
     - 29 endpoints, worst -8.05 ps
     - 3,003

Trial 2 met the insertion limit and the mean gap, and the own clock tree check passed on it, but its hold repair had worked on wrong clock arrivals. The round renames the nets that it changes, so that the SPEF read back after the step does not give them their old wires, and estimates them; but reading a SPEF leaves every net that it does not name with no wire at all, so the 45 changed and new clock nets were timed with none. The round read the core_clk mean at 259.5 ps where its routed block gave 288.3 ps, found 4,125 endpoints inside its margin (run H's round: 1,346), and the capture clocks of the 28 hold misses in the demultiplexer's pending table (from cfg_clk registers, so with no common clock path) and one unpacker scan input came out 10 to 20 ps later routed than the repair had timed them.

On trial 2's routed block, with those 45 nets estimated after the SPEF (``est::estimate_parasitic_net``) and every other net extracted, the core register mean reads 289.9 ps and the latest 345.2 ps, against 289.2 and 347.0 ps on the full extraction, and the four registers probed (the latest, a demultiplexer register, an unpacker FIFO entry and ``excess[0]``) within 3 ps at SS and at FF. Scaling the clock wire model by 1.5 to 2.2 changed none of these figures, so the estimate of a single net does not read that model; it was left at the flow's. The round now estimates the changed and new nets after the SPEF, and keeps the 8 ps hold margin of run J. Run K is that round (``runs/run_k.rst``).
