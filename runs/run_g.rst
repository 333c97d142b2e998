Run G: slow clock nets split at global route
============================================

Run G is the flow from the tree stage on, on the RTL of the second freeze (commit dc1d3c8, STREAM_SYMBOLS = 4, die 271.674 x 181.440 um), at 8 threads and seed 1, with ``make signoff`` in run F's build folder. Synthesis, floorplan, scan, placement and repair are run F's, whose stamps still matched. It is the first run whose ECO round routed to its end and whose whole sign-off ran through ``make signoff``.

How it was built
----------------

``make cts`` ran on commit 35f4ca3; ``make signoff`` then ran global route, detailed route with the ECO round, fill and GDS on commit c479d89, whose tree-stage inputs are the same. A ``make signoff`` started on commit fccf554 was stopped within a minute, when it began the tree stage again because the split procedures had gone into a file that the tree stage reads; they now have a file of their own. The pending list was brought to the ECO round's figures at commit 0661002, before the sign-off command began.

What changed from run F, and why
--------------------------------

- Global route splits slow clock nets (``flow/srg/clock_split.tcl``, ``flow/stages/global_route.tcl``). Run F's routed clock came out later and with more slew than the tree stage's placement estimates, on a few nets. Read on run F's own global-route database, the global-route parasitics named the same nets as the extraction of its routed block: all 20 clock nets with a clock pin over 50 ps at SS once routed were among the 25 found on the global route, led by the same three (``delaynet_40_core_clk`` 182 ps on the global route against 160 routed, ``clknet_leaf_25_core_clk_regs`` 135 against 143, a line-buffer queue leaf 141 against 118), and the same two registers were the latest (427.1 and 427.0 ps on the global route, 413.4 and 413.3 routed, both with the SDC's derates). So the split, which run F's ECO round made on the routed block, is now made on the global route, before its repairs and before detailed routing, at the same 50 ps at SS: the half of a net's loads farthest from its driver get a BUFx16f of their own at their centre, in two rounds at most.
- Repairs keep a margin for routing: ``repair_design -slew_margin 10 -cap_margin 10`` at global route and in the ECO round. Run F's routed block had 57 pins over the 0.32 ns slew limit at SS that global route's repair had met on its own parasitics.
- The ECO round's hold margin is 5 ps (3 ps in run F), for the nets that its route lays anew.
- The tree stage ran again only because a refactor (one buffer-removal procedure) had changed its inputs; its result is run F's to the picosecond (latest register 332.7 ps on estimates, cfg_clk 294.4 ps after four root buffers, 79,536 cells).

Figures by stage
----------------

Timing is at SS with the func constraints: placement estimates at the tree stage, global-route parasitics at global route, and the extracted SPEF of the routed block in the ECO round and after it (``build/srg/*.timing`` and the ``flow:`` lines of each stage's log). Hold is the worst of SS and FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Minutes
     - Notes
   * - clock tree and repair
     - 79,536
     - 13,863
     - +1.2
     - +5.0
     - 18.0
     - as run F
   * - global route, before the split
     - 79,536
     -
     - -88.2
     - -80.8
     -
     - 0 overflow, 914,229 um of wire, as run F
   * - global route, after the split
     - 79,555
     -
     - -87.1
     - -78.6
     -
     - round 0: 24 clock nets over 50 ps, 18 split; round 1: 7 over, 1 split (the rest have one load)
   * - global route, after repair
     - 83,218
     - 14,167
     - +2.0
     - -5.5
     - 80.5
     - SLVT 5.7%; 392 slew buffers in 185 nets, 16 setup buffers, 91 + 1 hold buffers (``RSZ-0064`` in func mode)
   * - detailed route
     - 83,218
     -
     -
     -
     - 103.0
     - 31,054, 4,246, 3,202, 136, 14 and 0 markers after six passes; 749,035 um of wire; 0 antenna violations; peak 16.2 GB
   * - ECO round, before
     -
     -
     -
     -
     -
     - extracted: 40 hold paths in func, 39 in shift, 59 slew misses, latest core_clk register 374.4 ps (run F: 393.7)
   * - ECO round, repairs
     -
     -
     -
     - +5.0
     -
     - on the round's own extraction, before its route: 336 and 6 hold buffers, 10 slew buffers in 17 nets, 4 clock nets split (10 over 50 ps); 370 cells new, resized or moved

Global route
------------

The split ran on the global-route parasitics before any repair. Its lines:

::

   flow: 24 clock nets over 50.0 ps, 18 split
   flow: 7 clock nets over 50.0 ps, 1 split

The six nets left over 50 ps after the second round have one load each (the line-buffer macros' clock pins behind their ICGx5 gates, 56 to 58 ps at SS). Read again on the saved ``global_route.odb`` in a scratch session (global-route parasitics, SDC derates on), 15 clock pins on 8 nets were over 50 ps against 132 pins on 25 nets in run F, and the latest core register read 421.5 ps against 427.1 ps: the two registers behind the split leaves came in, and the latest are now the write data registers of stream 2's line buffer (417 ps), behind no slow net. Hold after global route's repair ended at -5.5 ps (run F: -27.0 ps), the stager's two gated branches no longer 72 ps apart.

Detailed route
--------------

The router's full passes ended with no violation after six passes in 103.0 minutes (``[INFO DRT-0267] ... elapsed time = 01:43:00``), 749,035 um of wire, and ``check_antennas`` found no violation.

The ECO round
-------------

The round's own lines (``build/srg/logs/detail_route.log``):

::

   flow: eco before: hold_func 40, slew 59, capacitance 0, hold_shift 39; unbuffered inputs 0; latest core_clk sink 374.4 ps
   flow: eco 0 port registers moved beside their pins, 0 chain ends restitched
   flow: eco 10 macro clock gates beside their pins
   flow: 10 clock nets over 50.0 ps, 4 split
   flow: eco cfg_clk mean 281.1 ps, core_clk mean 284.8 ps: 0 root buffers added, 0 removed
   [INFO RSZ-0038] Inserted 10 buffers in 17 nets.
   [INFO RSZ-0046] Found 348 endpoints with hold violations.
       final |       0 |     336 |            0 |    +0.1% |   5.005 |   0.000 | g_stream[0].u_line_buffer.u_bank0.u_macro/wd_in[42]
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   flow: eco 370 new, resized or moved cells
   flow: eco routed 722 nets again, 0 violations left
   flow: eco after: hold_func 32, slew 8, capacitance 0, hold_shift 32; unbuffered inputs 0; latest core_clk sink 373.8 ps

The routed block before the round had its latest core register at 374.4 ps (run F: 393.7 ps), and cfg_clk's mean lay 3.7 ps before core_clk's.

The route ended. In the router's own session it read every guide again and redid pin access, walked the die in its first pass (4,375 markers) and then cleared them in four more passes (303, 140, 12, 0), in 54.8 minutes at a peak of 18.8 GB, with nothing else on the machine. So the round's route, which run F lost to the out-of-memory killer, works in the router's session; it costs about half a detailed route.

The repairs did not hold through the route. On the round's second extraction, 32 endpoints in each mode still miss hold, the worst by 16.3 ps at FF at stream 1's bank 1 macro (``ce_in`` and ``addr``, ``build/srg/eco.timing``): launch at 203.5 ps, two hold buffers already on the path, and the macro's clock at 236.5 ps against its 50 ps hold time. Eight pins stay over the slew limit at SS. When the repairs began the timer warned ``EST-0027`` (no estimated parasitics, so wire-load models, of which the kit has none). The likely cause, not tested here: the repairs timed every net that the round changed (a split clock net, a clock gate's nets, each new hold buffer's nets) without wires, on top of the extracted SPEF of the nets that it did not change, and stopped at +5.0 ps on figures that the routed wires then moved by 20 ps on some paths. A fix would give the changed nets estimates before the repairs (global-route parasitics for those nets alone), or repair a second time on the second extraction; neither was run.

A probe of the round's database on its second extraction at TT (a scratch session, ``eco.odb`` and ``eco_after.spef``) found no register clock pin over 60 ps (worst 46.8 ps, at a stager register), one signal pin over 0.32 ns, and hold at -3.5 ps.
