Run M: the full run with the clock split reading new slews
==========================================================

Run M is ``make signoff`` on a clean clone at commit 2468cb4, in a build folder that was empty when it began, on this machine, at 8 threads and seed 1, with the locked limits beside the clone. RTL dc1d3c8 (STREAM_SYMBOLS = 4, die 271.674 x 181.440 um). Against run L (``run_l.rst``) the clock split reads its slews after a full delay calculation, and the ECO round repairs setup before hold. It ran for 10,448 s (174 minutes), from 17:01 to 19:56 UTC.

Verdict:

::

   SIGNOFF FAIL srg (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failing check, with its two failing items:

::

   FAIL  slack        34 of 36 items passed, 382 s
           fail hold/func/FF: -5.6e-05 ns (at least 0), g_stream[1].u_unpacker.u_packer.wr_frame_start[0]$_SDFF_PP0_/QN to g_stream[1].u_line_buffer.g_bank_input[0].wdata[31]$_SDFF_PP0_/D; 2 of 41410 endpoints miss, by 8.9e-05 ns in all
           fail hold/shift/FF: -5.6e-05 ns (at least 0), g_stream[1].u_unpacker.u_packer.wr_frame_start[0]$_SDFF_PP0_/QN to g_stream[1].u_line_buffer.g_bank_input[0].wdata[31]$_SDFF_PP0_/D; 2 of 41410 endpoints miss, by 8.9e-05 ns in all

Hold misses by 0.056 ps at two endpoints, the same two in both modes: bits 31 and 30 of the write data of stream 1's first bank input, each fed by a packer flag register through one NOR2x1 (the worst path: launch clock 194.9 ps, clock-to-output 42.3 ps, NOR2 10.4 ps; capture clock 235.6 ps behind the bank input's clock gate, 10 ps uncertainty, 4.3 ps hold time). The ECO round's own extraction had read the same two endpoints at -0.06 ps (``eco after: ... hold_func 2 ... hold_shift 2``); its hold repair, run before it routed the block again, had met them with its 8 ps margin on estimates. No scripted ECO on the routed database was run to fix them. Every other check passed: setup +10.96 ps, electrical 13 of 13 (no slew pin over the limit, where run L had 4), drc on the command's default draw of 107 windows, routing, lvs, macros, power (53.655 mW), ir, clocks, gatesim and equiv among them, and the lock (2 of 2).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Figures (``flow:`` lines and the router's own)
   * - synthesis to detailed placement
     - 459
     - 71,570 cells after synthesis; 22 port registers moved and 76 spare clusters, 836 cells with their ties, 109.7 um2 at global placement; 69,530 cells, 12,326 um2 placed (as run L)
   * - clock tree
     - 476
     - 80,396 cells, 13,975 um2, SLVT 5.8% (as run L)
   * - global route
     - 2,184
     - 23 clock nets over 50 ps, 17 split, then 7 and 1 (run L: 34 and 28; run K: 24 and 18, then 7 and 1); 83,275 cells, 14,218 um2, SLVT 5.6%, setup TNS -24.11 ps
   * - detailed route
     - 2,448
     - 30,530, 4,344, 3,127, 175, 4 and 0 markers
   * - ECO round
     - 3,145
     - before: no setup endpoint, 26 and 25 hold endpoints (func, shift), 9 slew pins, latest core sink 347.9 ps; no port register moved, 10 macro clock gates moved; cfg_clk mean 287.6 ps, core_clk mean 284.9 ps, no root buffer added or removed; clock crossings: 8 buffers moved to their loads, 8 copied; no clock net over 60 ps; 3 slew pins on 2 signal nets split; 1,476 cells new, resized or moved, 2,897 nets changed, all 80,646 signal wires removed; markers 31,219, 4,389, 3,391, 169, 4, 3, 3 and 0; every one of 83,575 signal nets wired; after: no setup endpoint, 2 hold endpoints in each mode (-0.06 ps), no slew or capacitance miss, latest core sink 346.8 ps
   * - fill and final database
     - 163
     -
   * - GDS
     - 26
     -

Sign-off's figures: setup +10.958 ps, hold -0.056 ps, 53.655 mW, 14,313 um2 of cells, 744,670 um of wire, 83,212 timed endpoints (``figures:`` line of the command). ``--record`` wrote them to the clone's ``runs/signoff.csv``; the project's copy still holds run K's, since run M is not signed off.

Own checks
----------

From the clone's ``build/srg/own_checks.txt``:

::

   PASS check_layers: 0 shapes on V7/M8/V8/M9/V9, 1220 on M7; 24 layers in the technology LEF against 24 expected
     cells counted: 84526, LVT 79838 (94.5%), SLVT 4688 (5.5%), RVT 0 (0.0%), unknown 0 (0.0%)
   PASS check_vt_mix: SLVT 5.5% of 84526 standard cells (limit 25%)
     core_clk sinks  19085  mean  289.5  min  164.2  max  346.8  skew 182.6 ps  (limit 350, latest g_stream[0].u_unpacker.u_packer.word_one_q[13]$_DFF_P_/CLK)
     cfg_clk  sinks   1161  mean  288.9  min  189.1  max  355.4  skew 166.3 ps  (limit 420, latest u_regs.g_stream[3].g_setting[1].u_word.g_byte[0].g_used.g_bit[0].g_flop.stored$_DFF_P_/CLK)
     cfg_clk mean minus core_clk mean -0.5 ps (target within 30)
     152 sinks without a propagated clock, first spare_9_dff_0/CLK
   FAIL check_clock_tree: core_clk max 346.8 ps, cfg_clk max 355.4 ps, mean gap -0.5 ps
   PASS check_reset_x: 14 control outputs known on all 32 cycles after release
   PASS check_scan_shift: 64 bits through each of 8 chains, longest 2683
   check_floorplan: die 271.67 x 181.44 um, core 269.51 x 179.28 um, utilization 54.1% with 12 macros
   check_floorplan: 76 spare clusters, 836 cells, 109.7 um2, per stripe [16, 20, 25, 15] from stream 0, every row point within 21.0 um of one
   check_floorplan: floorplan, pins, macros, chains, output port flip-flops, spares and layers as specified

The clock tree check failed on the spare flip-flops alone: their clock pins are tied low by design, and the check counted them as sinks without a propagated clock. Every figure that it holds passed (core_clk's latest register 346.8 ps against 350, cfg_clk's 355.4 ps against 420, means 0.5 ps apart against 30). The check now leaves out a clock pin on its own cluster's tie net of a flip-flop named ``spare_N_dff_I``, counts those on a line of their own, and still fails on any other unclocked sink; its new failing case, ``tests/cases/clock_tree_unclocked.tcl`` in ``make check-cases``, holds one spare flip-flop (left out) and one flip-flop clocked from a data input (fails). Run again from the project's checkout on run M's ``final.odb`` and ``final.spef``:

::

   152 spare flip-flop clock pins tied low on their clusters' tie nets, left out
   PASS check_clock_tree: core_clk max 346.8 ps, cfg_clk max 355.4 ps, mean gap -0.5 ps

Against runs K and L
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run K (release 1.0)
     - Run L
     - Run M
   * - Clock nets split at global route, by round
     - 18, 1
     - 17, 28
     - 17, 1
   * - ECO round, before: hold endpoints func / shift, slew pins
     - 40 / 39, 59
     - 37 / 37, 26
     - 26 / 25, 9
   * - ECO round, after
     - 0 / 0, 0
     - 1 / 1, 4
     - 2 / 2, 0
   * - Setup WNS at SS (sign-off)
     - +19.9 ps
     - -22.06 ps
     - +10.96 ps
   * - Hold WNS at FF (sign-off)
     - +0.61 ps
     - -1.527 ps
     - -0.056 ps
   * - core_clk latest register, before / after the ECO round
     - 374.4 / 347.6 ps
     - 406.1 / 374.8 ps
     - 347.9 / 346.8 ps
   * - cfg_clk latest register; means apart
     - 324.7 ps; 6.0 ps
     - 384.7 ps; 1.0 ps
     - 355.4 ps; 0.5 ps
   * - Standard cells at check_vt_mix; SLVT
     - 84,532; 5.6%
     - 85,491; 5.5%
     - 84,526; 5.5%
   * - Cell area (sign-off)
     - 14,267 um2
     - not kept
     - 14,313 um2
   * - Power (sign-off)
     - 53.675 mW
     - not kept
     - 53.655 mW
   * - Wire (sign-off)
     - 748,731 um
     - not kept
     - 744,670 um
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (slack, electrical)
     - SIGNOFF FAIL (slack, by 0.056 ps of hold)

Hand-off
--------

``make handoff`` in the same clone built every view from run M's routed block in 732 s. Its layer check passed (``PASS check_layers: 0 shapes on V7/M8/V8/M9/V9, 1220 on M7; abstract srg: 425 signal pins, supply pins VDD VSS on M7, obstructions on M1 M2 M3 M4 M5 M6 M7 LVTN SLVTP SLVTN LVTP``), and so did the read-back of the late and early views at both corners: 423 ports, 1,604 figures compared at each corner, no model figure better than the block's by more than 0.01 ps (the largest, 0.0002 ps, a setup figure; for hold and minimum clock-to-output 0.0001 ps at SS and 0.0000 ps at FF). The written model before the views are set would have been better than the block by up to 28.1 ps for hold and 79.3 ps for the minimum clock-to-output at SS. ``signoff run --release`` was not run, since ``make signoff`` did not pass.

The README's routed picture (``doc/images/srg_routed.png``) is drawn from run M's GDS by ``make routed-image``.

Drc draws
---------

After ``make signoff``, sign-off's drc ran on run M's GDS with seeds 1 to 4, two at a time, each with its own ``--out`` (``signoff run signoff/srg.toml --only drc --seed N --out build/signoff/drc_seedN -j 7``, 527 to 558 s each), and ``scripts/drc_windows.py`` listed the windows of each draw and of the default draw that ``make signoff`` ran (``runs/run_m_drc_draws.txt``, generated by it). Every draw passed, with 0 judged violations:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Judged violations
     - Markers in the rules that stock blocks break too (not judged)
   * - default (``make signoff``)
     - 107
     - 0
     - 48,542
   * - seed 1
     - 107
     - 0
     - 49,513
   * - seed 2
     - 107
     - 0
     - 49,629
   * - seed 3
     - 107
     - 0
     - 49,677
   * - seed 4
     - 107
     - 0
     - 49,537

The union of the five draws covers 300 of the die's 532 windows (56.4%); 232 were never drawn. The draws fall mostly on windows with logic: the columns of windows over the macro groups were drawn least (the map in ``runs/run_m_drc_draws.txt``). The draws stopped there for time, since run M is not a release; they are to be repeated on the release build, with more seeds, until the union covers the die or the record says why it stops.

What was not run
----------------

- A scripted ECO on the routed database for the two hold endpoints, and a sign-off run after it.
- ``signoff run --release``.
