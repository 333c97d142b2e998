Run N: the closing run of release 1.1
=====================================

Run N is ``make signoff`` on a clean clone of the project, in a build folder that was empty when it began, on this machine, at 8 threads and seed 1, with the locked limits beside the clone. RTL dc1d3c8 (STREAM_SYMBOLS = 4, die 271.674 x 181.440 um). It began at commit 16f3067 at 21:03 UTC. Once its detailed route was done, make was stopped at 22:42, as the ECO round began, to take in commit ec140cb, and ``make signoff`` was started again in the same clone at 22:43. That commit changes the ECO round (its hold margin and its shared procedures) and takes out a hold round that 16f3067 had added after it; it changes no input of an earlier stage, and make found every earlier stamp unchanged and began again at the ECO round. The second make ran for 4,811 s and ended at 00:03. Against run M (``run_m.rst``) the ECO round keeps 12 ps of hold margin instead of 8 (``hold_round.rst`` gives the reason).

Verdict:

::

   SIGNOFF PASS srg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed, the lock included (2 of 2). Setup passes by +10.757 ps at SS (``g_stream[3].u_rate_loop.increment[0]`` to ``accumulator[30]``), and hold by +0.363 ps at FF in func and shift mode (``g_stream[1].u_rate_loop.lines_left[7]`` to the scan input of ``last_line``). Electrical passed 13 of 13, clocks 16 of 16, lvs and routing 7 of 7 each, and drc passed on the command's default draw of 107 windows (48,419 markers in 16 rules that stock blocks break too, not judged). ``--record`` wrote the figures to ``runs/signoff.csv``.

Stages
------

The stages up to detailed route repeat run M's to the line: the same ``flow:`` lines, the same cell counts and the same router markers, since their inputs are the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Figures (``flow:`` lines and the router's own)
   * - synthesis to detailed placement
     - 444
     - 22 port registers moved and 76 spare clusters, 836 cells with their ties, 109.7 um2 at global placement (as run M)
   * - clock tree
     - 448
     - 80,396 cells, 13,975 um2, SLVT 5.8% (as run M)
   * - global route
     - 2,049
     - 23 clock nets over 50 ps, 17 split, then 7 and 1; 83,275 cells, 14,218 um2, SLVT 5.6%, setup TNS -24.11 ps (as run M)
   * - detailed route
     - 2,530
     - 30,530, 4,344, 3,127, 175, 4 and 0 markers (as run M)
   * - ECO round
     - 3,262
     - before: as run M (26 and 25 hold endpoints, 9 slew pins, latest core sink 347.9 ps); clock crossings 8 buffers moved and 8 copied, 2 signal nets split for slew; hold repair at 12 ps: 3,834 endpoints found and 1,911 buffers in func, 53 and 53 in shift (run M at 8 ps: 1,203 and 182, 13 and 13); 4,142 cells new, resized or moved, 8,165 nets changed, all 78,043 signal wires removed; markers 31,681, 4,739, 3,352, 155, 14, 3, 3 and 0; each of 86,241 signal nets wired; after: no setup, hold, slew or capacitance miss, latest core sink 345.2 ps
   * - fill and final database
     - 160
     -
   * - GDS
     - 22
     -

The ECO round's own extraction after its route:

::

   flow: eco after: hold endpoints under each slack (ps): func<0 0, func<1 1, func<2 1, func<5 2, shift<0 0, shift<1 1, shift<2 1, shift<5 2
   flow: eco after: setup_func 0, hold_func 0, slew 0, capacitance 0, hold_shift 0; unbuffered inputs 0; latest core_clk sink 345.2 ps

The repair met its 12 ps margin before the route, and one endpoint in each mode came out under 1 ps after it (sign-off reads it at +0.363 ps), with one more under 5 ps. So the route moved that hold slack by at least 11.6 ps, nearly the whole margin.

Own checks
----------

From the clone's ``build/srg/own_checks.txt``:

::

   PASS check_layers: 0 shapes on V7/M8/V8/M9/V9, 1211 on M7; 24 layers in the technology LEF against 24 expected
     cells counted: 87192, LVT 82504 (94.6%), SLVT 4688 (5.4%), RVT 0 (0.0%), unknown 0 (0.0%)
   PASS check_vt_mix: SLVT 5.4% of 87192 standard cells (limit 25%)
     core_clk sinks  19085  mean  289.1  min  163.9  max  345.2  skew 181.3 ps  (limit 350, latest g_stream[0].u_unpacker.u_packer.word_one_q[13]$_DFF_P_/CLK)
     cfg_clk  sinks   1161  mean  289.4  min  189.5  max  356.2  skew 166.7 ps  (limit 420, latest u_regs.g_stream[3].g_setting[1].u_word.g_byte[0].g_used.g_bit[0].g_flop.stored$_DFF_P_/CLK)
     152 spare flip-flop clock pins tied low on their clusters' tie nets, left out
     cfg_clk mean minus core_clk mean 0.3 ps (target within 30)
   PASS check_clock_tree: core_clk max 345.2 ps, cfg_clk max 356.2 ps, mean gap 0.3 ps
   PASS check_reset_x: 14 control outputs known on all 32 cycles after release
   PASS check_scan_shift: 64 bits through each of 8 chains, longest 2683
   check_floorplan: die 271.67 x 181.44 um, core 269.51 x 179.28 um, utilization 54.5% with 12 macros
   check_floorplan: 76 spare clusters, 836 cells, 109.7 um2, per stripe [16, 20, 25, 15] from stream 0, every row point within 21.0 um of one
   check_floorplan: floorplan, pins, macros, chains, output port flip-flops, spares and layers as specified

Against runs K and M
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run K (release 1.0)
     - Run M
     - Run N (release 1.1)
   * - ECO round hold margin; hold buffers inserted (func, shift)
     - 8 ps; not kept
     - 8 ps; 182, 13
     - 12 ps; 1,911, 53
   * - ECO round, after: hold endpoints func / shift, slew pins
     - 0 / 0, 0
     - 2 / 2, 0
     - 0 / 0, 0
   * - Setup WNS at SS (sign-off)
     - +19.9 ps
     - +10.96 ps
     - +10.76 ps
   * - Hold WNS at FF (sign-off)
     - +0.61 ps
     - -0.056 ps
     - +0.363 ps
   * - core_clk latest register, before / after the ECO round
     - 374.4 / 347.6 ps
     - 347.9 / 346.8 ps
     - 347.9 / 345.2 ps
   * - cfg_clk latest register; means apart
     - 324.7 ps; 6.0 ps
     - 355.4 ps; 0.5 ps
     - 356.2 ps; 0.3 ps
   * - Standard cells at check_vt_mix; SLVT
     - 84,532; 5.6%
     - 84,526; 5.5%
     - 87,192; 5.4%
   * - Cell area (sign-off)
     - 14,267 um2
     - 14,313 um2
     - 14,507 um2
   * - Utilization (check_floorplan)
     - not kept
     - 54.1%
     - 54.5%
   * - Power (sign-off)
     - 53.675 mW
     - 53.655 mW
     - 53.700 mW
   * - Wire (sign-off)
     - 748,731 um
     - 744,670 um
     - 746,590 um
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (slack, by 0.056 ps of hold)
     - SIGNOFF PASS

At 12 ps the round inserted 1,964 hold buffers, where run M's inserted 195 at 8 ps. The block has 2,666 more standard cells than run M's (3.2%), 1.4% more cell area, 0.045 mW more power and 0.2 ps less setup slack. Hold passes by 0.363 ps, less than run K's 0.61 ps.

Hand-off
--------

``make handoff`` in the same clone built every view from run N's routed block in 581 s. Its layer check passed (``PASS check_layers: 0 shapes on V7/M8/V8/M9/V9, 1211 on M7; abstract srg: 425 signal pins, supply pins VDD VSS on M7, obstructions on M1 M2 M3 M4 M5 M6 M7 SLVTN LVTP LVTN SLVTP``), and so did the read-back of the late and early views at both corners: 423 ports, 1,604 figures compared at each corner, 88 with no path in either. No model figure is better than the block's by more than 0.01 ps. The largest differences were 0.0000 ps for hold at SS and FF, 0.0001 ps (SS) and 0.0000 ps (FF) for the minimum clock-to-output, and 0.0002 ps for setup. The model as written, before the views are set to the block's figures, would have been better than the block by up to 29.6 ps for hold and 79.4 ps for the minimum clock-to-output at SS. ``make integration-readback`` copied both tables to ``doc/integration_readback_ss.csv`` and ``_ff.csv``.

Release run
-----------

``signoff run signoff/srg.toml --release -j 8`` on the same build, with the locked limits beside the clone:

::

   SIGNOFF PASS srg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran for 1,562 s. Against ``make signoff`` it adds the lock (2 of 2, beside the clone) and the record, whose 18 items compared the run's figures with ``runs/signoff.csv`` as ``make signoff`` had written it in the clone (run N's own figures, now committed). Every other check repeated its result. The ir check read the static drop at 4.47 mV (0.64%) on VDD and 5.07 mV (0.72%) on VSS, both at ``clkbuf_leaf_136_core_clk_regs``; run K's were 4.30 and 4.44 mV. This run wrote its report into the same folder as ``make signoff``, so the drop figures above are this run's.

Drc draws
---------

After the release run, sign-off's drc ran on run N's GDS with seeds 1 to 9, two at a time beside other work, each with its own ``--out`` (``signoff run signoff/srg.toml --only drc --seed N --out build/signoff/drc_seedN -j 7``), and ``scripts/drc_windows.py`` listed the windows of each draw and of the default draw that the release run made (``runs/run_n_drc_draws.txt``, generated by it). Every draw passed, with 0 judged violations:

.. list-table::
   :header-rows: 1

   * - Draw
     - Seconds
     - Windows
     - Judged violations
     - Markers in the rules that stock blocks break too (not judged)
   * - default (``signoff run --release``)
     - part of the release run's 1,562
     - 107
     - 0
     - 48,419
   * - seed 1
     - 521
     - 107
     - 0
     - 49,455
   * - seed 2
     - 560
     - 107
     - 0
     - 49,822
   * - seed 3
     - 617
     - 107
     - 0
     - 49,666
   * - seed 4
     - 527
     - 107
     - 0
     - 49,512
   * - seed 5
     - 552
     - 107
     - 0
     - 48,964
   * - seed 6
     - 577
     - 107
     - 0
     - 47,990
   * - seed 7
     - 582
     - 107
     - 0
     - 49,684
   * - seed 8
     - 616
     - 107
     - 0
     - 49,674
   * - seed 9
     - 625
     - 107
     - 0
     - 47,818

The union of the ten draws covers 357 of the die's 532 windows (67.1%); 175 were never drawn. The draws fell mostly on windows with logic, and the windows over the macro columns and along the north and south edges were drawn least (the map in ``runs/run_n_drc_draws.txt``). The draws stopped there for time. Each took about 9 to 10 minutes, and the last five added 57 windows to the 300 of the first five.

What was not run
----------------

- The hold round of commit 16f3067 did not run in this build; make was stopped before it and the commit that took it out was pulled in (``hold_round.rst``).
- No route of changed nets alone was tried on run N's block.
- The drc deck on the 175 windows that no draw reached.
