Run E: width 4, second freeze
=============================

Run E is the whole flow on the RTL of the second freeze (commit dc1d3c8, STREAM_SYMBOLS = 4) on the floorplan redone for that width (die 271.674 x 181.440 um), at 8 threads and seed 1. It was meant as the closing run. Its detailed route, with the router's full passes, ended with no violation after eight passes in 108 minutes, and check_antennas found none. The ECO stage and the whole sign-off run did not run on it in the time left. Its databases and logs were under ``build/srg/`` of the machine that ran it and are not kept.

How it was built
----------------

The stages from synthesis to global route ran with ``make`` on the scripts of commit 3b61097 (RTL dc1d3c8). Commit 06f4b6d then added the port-register placement and the chain-end rule to the global placement stage (``flow/srg/ports.tcl``). That changes the stage's stamp, and a ``make detail_route`` started global placement again; it was stopped before it wrote a database, but it overwrote run E's scan and global placement logs. Detailed route then ran from run E's global-route database as the stage script alone (``flow/stages/detail_route.tcl``, with the environment that ``make`` gives it).

Figures by stage
----------------

Timing is at SS with the func constraints, on the flow's estimates up to the tree and on global-route parasitics after it (``build/srg/*.timing`` and the ``flow:`` lines of each stage's log).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - synthesis
     - 71,570
     - 10,796
     -
     -
     - 19,812 flip-flops, 418 clock gates, 12 macros
   * - scan
     - 71,558
     - 12,240
     -
     -
     - 19,806 flip-flops swapped for scan flops, 6 synchronizer flip-flops kept plain
   * - repair
     - 68,688
     - 12,215
     -
     -
     -
   * - detailed placement
     - 68,688
     - 12,215
     - -1.5
     - +18.1
     - ideal clocks; the worst paths are the NCO's accumulate (23 to 25 levels)
   * - clock tree and repair
     - 79,936
     - 13,889
     - +1.2
     - +3.0
     - SLVT 5.8% of cells
   * - global route, before repair
     - 79,936
     -
     - -87.5
     - -58.8
     - 0 overflow; TNS -2,468 ps; 1,466 hold endpoints, the worst at the banks' addr_in
   * - global route, after repair
     - 82,477
     - 14,085
     - +3.6
     - -2.7
     - SLVT 5.6%; 53 minutes, most of them in hold repair

Clock tree
----------

The tree stage (``flow/srg/clock.tcl`` at 3b61097) put the 16 macro clock gates on ICGx5, added repeaters on long clock wires, drove the root from a BUFx16f beside the core_clk pin, trimmed delay buffers down to a latest sink of 325 ps and delayed early leaves. Its own lines (``cts.log``):

::

   clock: 46 surplus delay buffers, latest sink 372.0 ps
   clock: 10 surplus delay buffers, latest sink 356.5 ps
   clock: round 0, mean 292.4 ps, 57 early leaf nets
   clock: round 1, mean 293.1 ps, 13 early leaf nets
   clock: round 2, mean 293.4 ps, 8 early leaf nets
   clock: 5 delay buffers above late branches removed, 78 leaf delays, latest sink 322.0 ps without derates
   clock: mean insertion core_clk 285.3 ps, cfg_clk 217.4 ps
   clock: cfg_clk 273.9 ps after 3 root buffers

``scripts/check_clock_tree.tcl`` on ``cts.odb`` at SS without derates, placement estimates:

::

   core_clk sinks  19085  mean  292.5  min  185.9  max  322.0  skew 136.1 ps  (limit 350)
            register    18784  min  272.8  max  322.0
            clock gate    285  min  185.9  max  257.7
            macro          16  min  275.6  max  301.6
   cfg_clk  sinks   1161  mean  273.7  min  184.1  max  303.0  skew 118.9 ps  (limit 420)
   cfg_clk mean minus core_clk mean -18.8 ps (target within 30)
   PASS check_clock_tree: core_clk max 322.0 ps, cfg_clk max 303.0 ps, mean gap -18.8 ps

The registers now arrive within 49.2 ps of each other (272.8 to 322.0 ps), against 115 ps in run D, and the latest core register is 28 ps under the limit. A scratch script that reads the clock pins' slew at TT on the same database found 21 pins over sign-off's 60 ps: the read clocks of the four packet buffers (73 to 74 ps), two clock gates on one delay net (77 and 110 ps) and a leaf net of 10 registers in stream 3's line buffer (62 to 67 ps). On the earlier tree of the same floorplan, before these changes, 67 pins were over, up to 110 ps. The packet buffers' gates stood below the macros, up to 34 um from their pins near the macros' tops, because the tree stage placed every gate above or below its macro, as it had for turned macros.

The tree stage judged the tree on placement estimates, with clock wires at M5's resistance. On global-route parasitics the same tree is much slower. ``scripts/check_clock_tree.tcl`` on ``global_route.odb`` with the parasitics that global route estimates (``build/srg/handoff_global_route/srg.spef``, written by the hand-off script at ``HANDOFF_STAGE=global_route``), at SS without derates:

::

   core_clk sinks  19085  mean  311.9  min  204.3  max  383.4  skew 179.1 ps  (limit 350, latest g_stream[3].u_reframer.lines_left[5]$_SDFF_PP0_/CLK)
            register    18784  min  282.8  max  383.4
            macro          16  min  283.8  max  363.4
   cfg_clk  sinks   1161  mean  237.4  min  131.3  max  298.2  skew 166.9 ps  (limit 420)
   cfg_clk mean minus core_clk mean -74.5 ps (target within 30)
   FAIL check_clock_tree: core_clk max 383.4 ps, cfg_clk max 298.2 ps, mean gap -74.5 ps

So on global-route parasitics the latest core register is 33 ps over the limit, the registers spread over 100.6 ps, and cfg_clk's tree, whose root buffers were matched to core_clk on placement estimates, comes 74.5 ps early.

On the routed block the figures lie between. The detailed-route database was filled by ``flow/stages/finish.tcl`` without the ECO stage (its ``eco.odb`` a copy of ``detail_route.odb``), only to extract it with the flow's rules (``final.spef``); the same check then reads:

::

   core_clk sinks  19085  mean  282.6  min  181.8  max  346.0  skew 164.2 ps  (limit 350, latest g_stream[3].u_reframer.lines_left[5]$_SDFF_PP0_/CLK)
            register    18784  min  255.2  max  346.0
            clock gate    285  min  181.8  max  273.4
            macro          16  min  257.3  max  326.9
   cfg_clk  sinks   1161  mean  230.0  min  126.1  max  291.1  skew 165.0 ps  (limit 420)
   cfg_clk mean minus core_clk mean -52.6 ps (target within 30)
   FAIL check_clock_tree: core_clk max 346.0 ps, cfg_clk max 291.1 ps, mean gap -52.6 ps

The latest core register is within the 350 ps limit but 16 ps over the 330 ps aim, the registers spread over 90.8 ps (run D: 115), and cfg_clk's mean is 52.6 ps before core_clk's, outside the 30 ps that the plan sets. The tree stage's wire model for clock nets does not predict the routed clock, and the tree's balance and cfg_clk's root buffers have to be judged on routed parasitics: this is the first thing the next run must settle (design review R25 stays open).

The routed clock against the estimates
-------------------------------------

Run E's filled block was read again in two sessions with one corner (SS, no derates): once with its extracted ``final.spef``, once with the tree stage's placement estimates on the same placement. Per core_clk register, routed minus estimated arrival: 12,606 registers 10 to 20 ps earlier, 4,083 up to 10 ps earlier, 1,501 up to 10 ps later, and 387 from 20 to 56 ps later (means 283.6 ps routed, 293.5 estimated). The routed latest register sets the insertion, and the late ones all sit behind one upper net:

::

   net clknet_3_1_0_core_clk: 8 loads, routed on M5 124 um, M4 74 um, M6 24 um, M3 1 um
                                 slew at delaybuf_56_core_clk/A   wire delay
   extracted (final.spef)        168.3 ps                          52.8 ps
   placement estimate             60.0 ps                          14.4 ps

Below it the stream 3 reframer's vertical gate branch reaches ``lines_left[5]`` at 346.0 ps routed and 299.6 ps estimated. The tree's repeater step had used its own limit of 151 um (``RSZ-0058``), so this net was never split.

cfg_clk read 44 ps earlier routed than estimated for another reason. The tree stage named each cfg_clk root buffer and its output net alike (``cfg_clk_delay_0`` with the suffix that ``insert_buffer`` appends to both), and the SPEF that ``finish.tcl`` wrote names the net's inner nodes ``name:index``, which the reader takes for pins of the buffer: 225 ``STA-1652`` warnings, and the nets from the root buffers near the pin to the tree's root lost their wires (the last root buffer drove 4.7 fF routed against 25.9 fF estimated, and the next stage took 19.4 ps against 57.8). The 52.6 ps gap above is therefore mostly a reading error of the flow's own extraction, not of the tree. Whether the sign-off command's extraction reads such names the same way was not tried.

Changes for the next run: distinct names for the cfg_clk root buffers and their nets, and in the ECO round a cfg_clk balance on the extracted parasitics (root buffers added or removed until the estimated gap is within 12 ps) beside the split of clock nets whose pins see more than 50 ps at SS. Repeaters every 80 um on clock nets (``repair_clock_nets -max_wire_length 80``) were tried in run F's tree stage and dropped, since they took the estimated latest register to 356.8 ps (``runs/run_f.rst``).

What the run showed, and what changed for the next one
-------------------------------------------------------

- Global route found 1,466 hold misses of up to 59 ps at the banks' and packet buffers' inputs, which the tree stage, on placement estimates, had not seen. The macro clock wires from gates placed away from their pins came out slower once routed. The tree stage and the ECO now put each macro clock gate just outside the edge that holds its pin, level with it (``flow/srg/macro_gates.tcl``, commit after this record's run).
- The detailed router's passes left 36,162, 5,791, 4,629, 289, 14, 5, 5 and 0 markers (run D, W = 8, capped at five passes: 40,144, 7,115, 5,423, 10 and 3); the first two passes took 28 and 35 minutes, the whole route 108. Of the first pass's markers, 58% were on M2 (end-of-line keep-out 9,003, shorts 3,211, end of line 1,621), and 3,249 were corner spacings on M3, where global route had used 37% of M2's tracks and 28% of M3's against 10% of M5's. Global route now keeps half of M2 and a third of M3 in reserve. A global route of run E's tree database with these settings, in a scratch session without pin access or repair, had no overflow either; M2's demand fell from 339,887 to 262,278 track units (M3 from 356,647 to 344,636) and M4's and M5's rose from 213,586 to 266,754 and from 105,609 to 133,433, for 1.1% more wire (906,777 um against 896,761). Before repair its worst setup slack was -105.4 ps and its worst hold slack -85.2 ps, against run E's -87.5 and -58.8 ps, so the repair after global route has more to do. Whether it shortens detailed routing was not measured.
- The floorplan check on run E's global placement database failed on three port flip-flops 50.4 to 54.7 um from their pins and on chain 6 ending on the flip-flop of ``dn3_k[2]``. The global placement stage now moves port flip-flops farther than 30 um to their pins and keeps chain ends off port flip-flops; on a clean clone (``make ci``, commit 19414d0) it moved 22 port registers, and the check passed with the worst port flip-flop 29.6 um from its pin.

Early hand-off views
--------------------

The hand-off scripts ran on run E's global-route database (``HANDOFF_STAGE=global_route``, parasitics estimated by global route, not extracted). Their own lines: the abstract has 425 signal pins, VDD and VSS on 27 M7 straps each, and obstructions on M1 to M7 (its layer check passes); every signal pin lies on the die edge and on its layer's tracks; the mean register arrival, with the SDC's derates, is 292.4 ps for core_clk and 227.4 ps for cfg_clk at SS, and 213.4 and 155.0 ps at FF. The Liberty read-back found the models' shortest clock-to-output up to 55.1 ps later than the block's at SS and 33.2 ps at FF, and no compared path passes a macro. These figures are not the routed block's.

What was not run
----------------

The ECO stage (``flow/srg/eco.tcl``) has run only in a scratch session on run E's tree database, with placement estimates in place of extraction and without its routing step: it moved 15 macro clock gates, split 12 clock nets over two rounds and found no input port without a buffer. Its incremental routing has not run. The ECO stage, the hand-off views of a routed block and the sign-off run did not run on run E. Its routed block was filled and streamed without the ECO (``finish.tcl`` on a copy of the detail-route database, then ``gds.sh``): the layer check passed on that GDS (0 shapes on V7, M8, V8, M9 and V9, 989 on M7), the clock check above ran on its extraction, the Vt check passed (SLVT 5.6% of 82,477 cells), and ``doc/images/srg_routed.png`` was drawn from it. No other own check ran on it.
