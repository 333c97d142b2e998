Run G: slow clock nets split at global route
============================================

Run G is the flow from the tree stage on, on the RTL of the second freeze (commit dc1d3c8, STREAM_SYMBOLS = 4, die 271.674 x 181.440 um), at 8 threads and seed 1, with ``make signoff`` in run F's build folder. Synthesis, floorplan, scan, placement and repair are run F's, whose stamps still matched. It is the first run whose ECO round routed to its end; that route left 148 nets open, which the sign-off command found. ``make signoff`` ran the sign-off command on it, which was stopped at the session's end before it had judged every check.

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

The routed block before the round had its latest core register at 374.4 ps (run F: 393.7 ps), and cfg_clk's mean lay 3.7 ps before core_clk's. Read per register on the round's database and second extraction in a scratch session (SDC derates on, so later than the round's own figure), the 18,796 core registers arrive from 256.5 to 392.5 ps (mean 309.3 ps), 1,549 of them after 350 ps; run F's routed block read 271.9 to 413.4 ps (mean 308.2 ps) with 1,349 after 350 ps the same way, so the split brought the latest registers in but not the bulk of the tree. The latest two are the same as in run F, ``g_stream[2].u_unpacker.u_packer.excess[0]`` (392.5 ps) and ``g_stream[3].u_unpacker.flush`` (391.1 ps), about 20 ps earlier; then come stream 3's rate-loop accumulator registers (386.7 ps) and a group of stream 1 and 3 rate-loop registers at 374 ps.

The route ended. In the router's own session it read every guide again and redid pin access, walked the die in its first pass (4,375 markers) and then cleared them in four more passes (303, 140, 12, 0), in 54.8 minutes at a peak of 18.8 GB, with nothing else on the machine. So the round's route, which run F lost to the out-of-memory killer, ends in the router's session, in about half a detailed route's time. It did not connect every net, though: the router's count of violations covers spacing and shorts, not opens, and the sign-off command found 148 nets open (below).

The repairs did not hold through the route. On the round's second extraction, 32 endpoints in each mode still miss hold, the worst by 16.3 ps at FF at stream 1's bank 1 macro (``ce_in`` and ``addr``, ``build/srg/eco.timing``): launch at 203.5 ps, two hold buffers already on the path, and the macro's clock at 236.5 ps against its 50 ps hold time. Eight pins stay over the slew limit at SS. The worst path was timed again at FF in two scratch sessions, on the routed block before the round (``detail_route.odb`` with the round's first SPEF) and after it (``eco.odb`` with its second). Its data path is the same in both (277.1 and 277.9 ps at the macro pin, through two hold buffers of global route's repair), and the macro's clock arrives 12.1 ps later after the round (236.5 ps against 224.4 ps), so the slack goes from -5.0 to -16.3 ps. The round's clock split put ``eco_clock_split_319127`` behind ``clkbuf_3_6_0_core_clk``, one of the upper nets that it found over 50 ps, in front of the branch that feeds this macro's clock gate. The hold repair ran after the split, and when it began the timer warned ``EST-0027`` (no estimated parasitics, so wire-load models, of which the kit has none): the split's new nets had no wires in the figures that it repaired on. The repair ended with no endpoint under +5.0 ps, so it timed this path at least 21 ps better than routing left it, with the data path unchanged: it saw the new branch earlier than routing made it. So the round's own clock change took the hold that it was meant to fix. The fix is in the round's order and parasitics: estimates for the nets that it changes before its repairs, and a split only where the routed slew misses sign-off's bar (the round splits at 50 ps at SS, a margin that the global route's split now covers); neither was run.

A probe of the round's database on its second extraction at TT (a scratch session, ``eco.odb`` and ``eco_after.spef``) found no register clock pin over 60 ps (worst 46.8 ps, at a stager register), one signal pin over 0.32 ns, and hold at -3.5 ps.

Sign-off
--------

``make signoff`` (commit 0661002) filled and streamed the ECO database and started ``signoff run signoff/srg.toml -j 12 --record`` at 03:54. The session ended before the command had judged every check, so it wrote no verdict and no ``runs/signoff.csv``, and the own checks that ``make signoff`` runs after it did not run. The checks that had reported, in the order printed:

::

   PASS  lock         2 of 2 items passed
   PASS  size, design, placement, structure, grid, bench, coverage, crossings, equiv, corners, macros, power
   FAIL  lvs          5 of 7 items passed
           fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS: on M2 at 224.574 16.083 um, on M2 at 224.574 18.477 um, ... and 7 more
           fail opens: 148 of 83453 nets open: net19410 (hold19410/Y on M1 at 61.164 106.146 um does not reach _066967_/A), net19344 (hold19344/Y on M1 at 50.364 144.486 um does not reach _067839_/A), ... and 143 more
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 8 pins over; worst g_stream[3].u_reframer.u_vertical_gate.g_x2.u_icg/SE 0.3668 ns (at most 0.32), _087895_/A 0.3384 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst g_stream[3].u_reframer.u_vertical_gate.g_x2.u_icg/SE 0.3671 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst g_stream[3].u_reframer.u_vertical_gate.g_x2.u_icg/SE 0.3745 ns (at most 0.32)
           (the same three in shift mode)
   FAIL  parasitics   0 of 3 items passed
           fail SS: 148 of 83387 loaded nets have no or partial parasitics (unrouted or open?): net19137, net19139, net19140, net19141, net19142 and 143 more
           (the same at TT and FF)
   OPEN  slack        32 of 36 items passed
           fail hold/func/TT: -0.003467 ns (at least 0), g_stream[1].u_line_buffer.bank_ce[1]$_SDFF_PP0_/QN to g_stream[1].u_line_buffer.u_bank1.u_macro/ce_in; 6 of 41410 endpoints miss
           fail hold/func/FF: -0.016345 ns (at least 0), the same path; 32 of 41410 endpoints miss, by 0.3198 ns in all
           (the same two in shift mode)

Before the session ended these reported too:

::

   PASS  exceptions, constrained, sdc, gatesim, ir, mutants
   PASS  clocks       16 of 16 items passed
   FAIL  drc          2 of 7 items passed
           fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS (the same 12 as lvs)
           fail rule/M2.S.6: 7 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
           fail rule/M3.S.6: 11 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...; stock blocks have none
           fail rule/V1.M2.EN.2: 22661 of 'enclosure of V1 by M2 on one side : 5nm' at (72.77, 103.49) in srg, (72.77, 98.47) in srg, (77.41, 101.98) in srg and 22658 more; stock blocks have none
           fail rule/V1.S.3: 3 of 'Min. corner-to-corner spacing between two V1 instances ...'; stock blocks have none
           note: the deck ran on 107 of the die's 532 windows; --seed draws others

The clocks check passed all its items, so the clocks row was rightly removed. The drc check failed on 107 windows where run F's routed block before its ECO had passed on 107: 22,661 V1 enclosure markers on M2, 18 corner spacings on M2 and M3, 3 on V1, and the 12 missing shapes. Whether the ECO route, the fill or the streaming made them was not looked into; the V1 count, far above the round's 722 nets, points past the ECO's own nets.

The command's hold and slew figures are the ECO round's own to the picosecond (32 endpoints, -16.3 ps at FF; 8 slew pins at SS), and setup passed at every corner. The 148 open nets are outputs of hold buffers that the ECO round inserted: ``hold19410``, ``hold19344`` and ``hold19372`` are not in ``detail_route.odb`` and are in ``eco.odb``. The likely mechanism, not examined on the layout: each such buffer took the loads of a routed net whose old wire still ran to those loads' pins, and the router, which follows the database's changes in its own session, left the new nets short of those pins and counted no violation. The flow's own checks (``fail_unless_legal``, ``fail_unless_supplied``, the router's violation count and ``check_antennas``) do not see an open. Before the round's route runs again, the wires of every net that it changes have to go, so that both routers route those nets whole, and a connectivity check of the routed nets has to fail the stage; neither was written or run.

Examined later on this database (``runs/run_h.rst``): the 147 hold-buffer nets among the 148 have no wire and no route guide at all, since the round opened the global router's incremental mode only after its repairs had inserted the buffers, and the detailed router routes no net without a guide. The mechanism guessed above was not the one.

A scratch session on the ECO database showed the first part of the repair fix: with ``estimate_parasitics -placement`` before the extracted SPEF is read at both corners, the hold repair gave its new nets estimates (no ``EST-0027``), found 65 endpoints and inserted 98 buffers to +5.0 ps; that repair was not routed.

What was not run
----------------

- The sign-off command did not finish; routing, rtl, goals and record had not reported when the session ended.
- The own checks of ``make signoff`` (layers, Vt mix, clock tree, four-state reset, scan shift, floorplan) did not run on run G's block; the insertion figures above are the ECO round's own and a scratch session's.
- ``make handoff`` did not run.
- Of the ECO round's fixes named above, placement estimates under the extracted SPEF and a split only over 60 ps at SS are in the flow from commit ac5c693 and have not yet run through a routed ECO; the removal of the changed nets' wires before its route and a connectivity check after it are not in the flow.
