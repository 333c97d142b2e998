Run O: revision 2's layout, first stages
========================================

Run O is the flow on revision 2's sources in the build folder ``build/srg``, at 12 threads and seed 1, started with ``make detail_route THREADS=12``. It did not reach the end. The figures below are the flow's own reports, at SS with the func constraints and the flow's wire estimates unless a line says otherwise. Nothing here was judged by the sign-off command.

First attempt
-------------

The first attempt ran on the RTL of ad4899e with the shift constraints of 2ad10d6. Synthesis gave 75,243 cells (19,943 flip-flops), the floorplan filled the fixed die to 50.7%, and the clock tree stage ended at -0.40 ps of setup slack, on stream 2's NCO path from ``accumulator[0]`` to ``pace``. Global route then went into extra rounds for overflow and was stopped in its 25th of 50, after 30 minutes, to take in 55be7f8.

At placement, 2,461 cells without a unit's name stood in a 30 x 34 um box between the registers and the demultiplexer. We took them for the compare of the pending and active tables that found the streams a TABLE_LOAD cuts, and 55be7f8 replaced the compare by a cut of every stream at every TABLE_LOAD. That reading was wrong. Synthesis drops the unit's name from every cell it maps, so the box counted all mapped cells there, and the same box held 1,852 such cells after 55be7f8. The probes below show that the overflow lies elsewhere and was there before the mends. The change stands on its own, since a TABLE_LOAD acts only while every stream is disabled, and it saves about 1,100 cells.

Second attempt
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis (55be7f8)
     - 118
     - 74,140 cells, 19,934 flip-flops, 430 clock gates, 11,082 um2 of standard cells
   * - floorplan
     - 225
     - die 271.674 x 181.440 um, 50.5% of the die
   * - scan, global placement
     - 17, 589
     - WNS -53.55 ps, TNS -118.74 ps
   * - repair, detailed placement
     - 103, 296
     - 71,990 cells, 12,615 um2, WNS -2.04 ps
   * - clock trees
     - 1,652
     - 82,584 cells, 14,264 um2, SLVT 5.7%, setup WNS 0.00 ps, hold +5.00 ps after 5,763 hold buffers (2,258 endpoints had missed)
   * - global route
     - not ended
     - 0 overflow after 14 extra rounds, 970,089 um of wire; before repair WNS -215.8 ps and hold -105.8 ps, the worst setup paths from ``u_core_reset_sync.rst_logic``
   * - repair after global route
     - not ended
     - setup from -192.9 ps over 1,084 endpoints to +0.025 ps (27 buffers, 70 cells resized); func hold from -92.44 ps over 1,732 endpoints to -15.96 ps at one scan input (``RSZ-0064``, 16 buffers); the shift-mode hold repair that follows ended at +5.00 ps over the 2 endpoints it found (4 buffers); func hold after it was not read

The clock tree stage's worst setup paths are the reset fan-out into stream 1's reframer and the NCO paths of the rate loops (``increment[0]`` to ``accumulator[31]`` at +2.0 ps), as in release 1.1. The symbol FIFO's new bypass does not appear among the worst paths at this stage.

Sign-off's gate-level check on the synthesized netlist of the second attempt (``signoff run signoff/srg.toml --only gatesim``) passed the 12 bench items on it in 552 s at 4 jobs; its item for the final netlist could not run without a routed database.

Congestion probes
-----------------

Global route with two congestion rounds and congestion allowed (``global_route -congestion_iterations 2 -allow_congestion``, the flow's layer adjustments, 4 threads) was run on detailed placements in sessions of their own:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow after two rounds
     - Where
   * - first attempt, clock tree database
     - 1,585 (M6 1,338, M4 197, M2 48)
     - x 80 to 100 um, y 50 to 140 um
   * - second attempt (55be7f8), 12 threads
     - 1,074
     - x 80 to 100 um, y 60 to 100 um
   * - 55be7f8 placed at 8 threads
     - 1,074, the same placement
     - as above
   * - 4bf6b56 (revision 2 before the mends), 12 threads
     - 923
     - x 80 to 100 um, y 80 to 130 um

The overflow lies over the first macro column and the channel between its north and south banks, mostly on M6, which is the one layer on which signals cross the macro groups east to west. Revision 2 had it before the mends, and the second attempt's own global route cleared it in 14 extra rounds. The thread count does not change the placement.

Not run
-------

The rest of the global route stage (its incremental route, timing and save), detailed route, the ECO round, the GDS, ``make signoff``, the own checks on the routed block and the hand-off views. The layout of revision 2 is therefore not signed off, and the README's layout figures are release 1.1's.
