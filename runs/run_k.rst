Run K: the closing run, with the clock crossings fixed in the ECO round
======================================================================

Run K is ``make signoff`` on a clean clone in a build folder that was empty when it began, on this machine, at 8 threads and seed 1. RTL dc1d3c8 (STREAM_SYMBOLS = 4, die 271.674 x 181.440 um). The stages from synthesis to detailed route ran at commit 0d86a97; the clone was then brought to commit 799a9d5, which adds the clock-crossing step to the ECO round (``flow/srg/clock_cross.tcl``) and changes no input of an earlier stage, and ``make signoff`` went on from the ECO round: the stamps of synthesis to detailed route matched by content, and only the ECO, finish and GDS stages ran again. The detailed route was stopped once, 15 minutes in, to free the machine, and started again from the saved global route.

Verdict:

::

   SIGNOFF PASS srg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passes, the clock tree check among them: the core tree's latest register reads 347.6 ps against the 350 ps limit (design review R25).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Figures (``flow:`` lines and the router's own)
   * - synthesis to detailed placement
     - 540
     - 71,570 cells after synthesis, 71,558 after scan, as run J
   * - clock tree
     - 505
     - 79,536 cells, 13,863 um2, SLVT 5.8%, as run J
   * - global route
     - 3,012
     - 24 clock nets over 50 ps, 18 split, then 7 and 1; 83,218 cells, 14,167 um2, as run J
   * - detailed route
     - 2,503 (the second start)
     - 31,054, 4,246, 3,202, 136, 14 and 0 markers, as run J
   * - ECO round
     - 2,789
     - before: 40 and 39 hold endpoints, 59 slew pins, latest core sink 374.4 ps (as run J); cfg_clk mean 281.1 ps, core_clk mean 285.4 ps, no root buffer added or removed; clock crossings: 9 buffers moved to their loads and 11 copied (below); no sink clock net over 60 ps; 1,209 hold endpoints inside the 8 ps margin, 502 and 12 hold buffers; 1,566 cells new, resized or moved, 3,080 nets changed, all 81,233 signal wires removed; markers 31,730, 4,506, 3,135, 152, 8, 3 and 0 in 33.5 minutes at a peak of 19.3 GB; after: no hold, slew or capacitance miss in either mode, every one of 84,345 signal nets wired, latest core sink 347.6 ps
   * - fill and final database
     - 167
     -

The ECO round's clock-crossing step, as its log gives it (the nets whose load pins read over 60 ps of slew at SS on the extracted parasitics, and over half of their own worst):

::

   flow: clock crossing on clknet_3_6_0_core_clk: 3 far loads (worst 82 ps), 0 near, 1 dummy, 79.1 um from clkbuf_3_6_0_core_clk
   flow: clock crossing on clknet_3_4_0_core_clk: 1 far loads (worst 68 ps), 1 near, 1 dummy, 107.1 um from clkbuf_3_4_0_core_clk
   flow: clock crossing on clknet_3_3_0_core_clk: 3 far loads (worst 124 ps), 1 near, 0 dummy, 42.1 um from clkbuf_3_3_0_core_clk
   flow: clock crossing on clknet_3_2_0_core_clk: 6 far loads (worst 114 ps), 3 near, 1 dummy, 36.9 um from clkbuf_3_2_0_core_clk
   flow: clock crossing on clknet_3_1_0_core_clk: 4 far loads (worst 217 ps), 2 near, 1 dummy, 58.3 um from clkbuf_3_1_0_core_clk
   flow: clock crossing on clknet_3_0_0_core_clk: 7 far loads (worst 86 ps), 4 near, 0 dummy, 38.0 um from clkbuf_3_0_0_core_clk
   flow: clock crossing on clknet_0_g_stream\[1\].u_unpacker.u_packer.u_word_one_gate.gclk: 5 far loads (worst 64 ps), 11 near, 0 dummy, 16.0 um from clkbuf_0_g_stream\[1\].u_unpacker.u_packer.u_word_one_gate.gclk
   flow: clock crossing on clknet_5_31__leaf_core_clk_regs: 1 far loads (worst 64 ps), 9 near, 0 dummy, 69.6 um from clkbuf_5_31__f_core_clk_regs
   flow: clock crossing on clknet_5_27__leaf_core_clk_regs: 5 far loads (worst 128 ps), 0 near, 1 dummy, 95.6 um from clkbuf_5_27__f_core_clk_regs
   flow: clock crossing on clknet_5_26__leaf_core_clk_regs: 8 far loads (worst 111 ps), 0 near, 0 dummy, 82.1 um from clkbuf_5_26__f_core_clk_regs
   flow: clock crossing on clknet_5_15__leaf_core_clk_regs: 7 far loads (worst 76 ps), 1 near, 0 dummy, 42.1 um from clkbuf_5_15__f_core_clk_regs
   flow: clock crossing on clknet_5_13__leaf_core_clk_regs: 5 far loads (worst 105 ps), 0 near, 0 dummy, 39.4 um from clkbuf_5_13__f_core_clk_regs
   flow: clock crossing on clknet_5_12__leaf_core_clk_regs: 5 far loads (worst 78 ps), 0 near, 0 dummy, 44.2 um from clkbuf_5_12__f_core_clk_regs
   flow: clock crossing on clknet_5_7__leaf_core_clk_regs: 9 far loads (worst 234 ps), 0 near, 0 dummy, 44.6 um from clkbuf_5_7__f_core_clk_regs
   flow: clock crossing on clknet_5_6__leaf_core_clk_regs: 6 far loads (worst 252 ps), 0 near, 1 dummy, 63.1 um from clkbuf_5_6__f_core_clk_regs
   flow: clock crossing on clknet_5_5__leaf_core_clk_regs: 6 far loads (worst 185 ps), 0 near, 0 dummy, 52.8 um from clkbuf_5_5__f_core_clk_regs
   flow: clock crossing on clknet_5_4__leaf_core_clk_regs: 4 far loads (worst 80 ps), 1 near, 1 dummy, 42.2 um from clkbuf_5_4__f_core_clk_regs
   flow: clock crossing on clknet_0_g_stream\[0\].u_unpacker.u_packer.u_word_one_gate.gclk: 2 far loads (worst 67 ps), 14 near, 0 dummy, 35.2 um from clkbuf_0_g_stream\[0\].u_unpacker.u_packer.u_word_one_gate.gclk
   flow: clock crossing on clknet_0_g_stream\[1\].u_line_buffer.g_bank_input\[0\].u_wdata_gate.gclk: 8 far loads (worst 73 ps), 8 near, 0 dummy, 11.4 um from clkbuf_0_g_stream\[1\].u_line_buffer.g_bank_input\[0\].u_wdata_gate.gclk
   flow: clock crossing on clknet_3_7_0_g_stream\[3\].u_line_buffer.g_queue\[0\].entry_clk: 2 far loads (worst 69 ps), 0 near, 0 dummy, 38.5 um from clkbuf_3_7_0_g_stream\[3\].u_line_buffer.g_queue\[0\].entry_clk
   flow: clock crossings: 9 buffers moved to their loads, 11 copied

Sign-off
--------

``signoff run signoff/srg.toml -j 12 --record`` ran its last check to 1,067 s. Its lines, notes left out but those on the drc and routing checks, and the lock line left out too (not applicable: the clone had no lock beside it to compare):

::

   signoff 1.6d: srg (block, asap7); logs in /var/cache/srg-rel-build/signoff/srg
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  bench        16 of 16 items passed, 102 s
   PASS  crossings    3 of 3 items passed, 102 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 120 s
   PASS  lvs          7 of 7 items passed, 247 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64
   PASS  macros       11 of 11 items passed, 251 s
   PASS  parasitics   3 of 3 items passed, 422 s
   PASS  electrical   13 of 13 items passed, 423 s
   PASS  slack        36 of 36 items passed, 425 s
   PASS  corners      11 of 11 items passed, 425 s
   PASS  power        4 of 4 items passed, 727 s
   PASS  exceptions   3 of 3 items passed, 792 s
   PASS  constrained  19 of 19 items passed, 792 s
   PASS  clocks       16 of 16 items passed, 792 s
   PASS  sdc          21 of 21 items passed, 793 s
   PASS  mutants      2 of 2 items passed, 801 s
   PASS  gatesim      24 of 24 items passed, 810 s
   PASS  drc          3 of 3 items passed, 819 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 48298 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 863 s
   PASS  routing      7 of 7 items passed, 952 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          6 of 6 items passed, 1067 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_upstream_beats_per_cycle=1 bench_fifo_wait_max_cycles=11 bench_pin_to_write_max_cycles=22 synth_cells=71558 die_area_um2=49293 core_area_um2=48318 cell_area_um2=14267 wire_length_um=7.4873e+05 power_mw=53.675 period_ns=1 setup_slack_ns=0.019871 hold_slack_ns=0.000607 timed_endpoints=83212 exceptions=8 excepted_endpoints=8 max_delays_ns=13
   SIGNOFF PASS srg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock item is not applicable in the clone, which has no lock to compare beside it; ``signoff lock`` passes in the project's own checkout on the same ``signoff/`` files. Against run J: setup +19.9 ps (run J: +14.6), hold +0.61 ps (+3.75), power 53.68 mW (54.28), static drop 0.61% and 0.63% (0.99% and 0.85%), 748,731 um of wire (748,987). ``--record`` rewrote ``runs/signoff.csv`` with these figures. The drc deck ran on 107 of the die's 532 windows, the command's default draw; the other windows were not checked.

Own checks
----------

``build/srg/own_checks.txt``:

::

   PASS check_layers: 0 shapes on V7/M8/V8/M9/V9, 1379 on M7; 24 layers in the technology LEF against 24 expected
     cells counted: 84532, LVT 79808 (94.4%), SLVT 4724 (5.6%), RVT 0 (0.0%), unknown 0 (0.0%)
     not counted: fill 54791, tap 7522, decap 84093, macros 12
   PASS check_vt_mix: SLVT 5.6% of 84532 standard cells (limit 25%)
     core_clk sinks  19085  mean  288.6  min  162.3  max  347.6  skew 185.4 ps  (limit 350, latest g_stream[0].u_unpacker.u_packer.word_one_q[84]$_DFF_P_/CLK)
              register    18784  min  250.6  max  347.6
              clock gate    285  min  162.3  max  263.7
              macro          16  min  279.3  max  306.8
     cfg_clk  sinks   1161  mean  282.6  min  191.8  max  324.7  skew 132.9 ps  (limit 420, latest u_regs.g_stream[3].g_setting[1].u_word.g_byte[0].g_used.g_bit[0].g_flop.stored$_DFF_P_/CLK)
              register     1028  min  203.5  max  324.7
              clock gate    133  min  191.8  max  259.6
     cfg_clk mean minus core_clk mean -6.0 ps (target within 30)
   PASS check_clock_tree: core_clk max 347.6 ps, cfg_clk max 324.7 ps, mean gap -6.0 ps
   PASS check_reset_x: 14 control outputs known on all 32 cycles after release
     chain 0: 2683 flip-flops, inverting, 0 of 64 bits wrong
     chain 1: 2683 flip-flops, inverting, 0 of 64 bits wrong
     chain 2: 2683 flip-flops, inverting, 0 of 64 bits wrong
     chain 3: 2683 flip-flops, inverting, 0 of 64 bits wrong
     chain 4: 2683 flip-flops, inverting, 0 of 64 bits wrong
     chain 5: 2683 flip-flops, inverting, 0 of 64 bits wrong
     chain 6: 2683 flip-flops, inverting, 0 of 64 bits wrong
     chain 7: 1025 flip-flops, inverting, 0 of 64 bits wrong
   PASS check_scan_shift: 64 bits through each of 8 chains, longest 2683
   check_floorplan: die 271.67 x 181.44 um, core 269.51 x 179.28 um, utilization 54.0% with 12 macros
   check_floorplan: chain 0 on core_clk: 2683 flip-flops
   check_floorplan: chain 1 on core_clk: 2683 flip-flops
   check_floorplan: chain 2 on core_clk: 2683 flip-flops
   check_floorplan: chain 3 on core_clk: 2683 flip-flops
   check_floorplan: chain 4 on core_clk: 2683 flip-flops
   check_floorplan: chain 5 on core_clk: 2683 flip-flops
   check_floorplan: chain 6 on core_clk: 2683 flip-flops
   check_floorplan: chain 7 on cfg_clk: 1025 flip-flops
   check_floorplan: 8 scan outputs on the last flip-flops of their chains, not held to the distance, farthest 254.9 um (scan_out[6])
   check_floorplan: tied output ports, driven by no register: s_axi_bresp[0] s_axi_bresp[1] s_axi_rresp[0] s_axi_rresp[1]
   check_floorplan: 186 registered output ports on 186 flip-flops, worst 29.6 um from its pin (dn3_data[26] on g_stream[3].u_reframer.u_skid.dn_data[26]$_SDFFE_PP0P_), limit 50 um
   check_floorplan: floorplan, pins, macros, chains, output port flip-flops and layers as specified

Every own check passes. The core tree's latest register reads 347.6 ps against the 350 ps limit and the 330 ps aim of the design review, and its registers spread from 250.6 to 347.6 ps; the latest is now ``word_one_q[84]`` of stream 0's packer. On trial 2's block, whose round made the same moves and copies, that register sat below ``clkbuf_2_1_0_core_clk``, whose net took on the copies of ``clkbuf_3_2_0_core_clk`` and ``clkbuf_3_3_0_core_clk`` (69.3 ps of slew at the input of ``clkbuf_3_3_0_core_clk``); run K's path was not read.

The routed picture in the README (``doc/images/srg_routed.png``) is redrawn from this run's GDS by ``make routed-image``.

Hand-off and release
--------------------

``make handoff`` in the same clone then built every view into ``build/srg/handoff/`` (GDS, netlist plain and with supply pins, LEF abstract, Liberty at SS and FF, SPEF, SDC for both modes); its layer check passed (``PASS check_layers: 0 shapes on V7/M8/V8/M9/V9, 1379 on M7; abstract srg: 425 signal pins, supply pins VDD VSS on M7, obstructions on M1 M2 M3 M4 M5 M6 M7 SLVTP LVTN LVTP SLVTN``), and so did the pin check and the read-back of both models (``doc/integration.rst``). With the clone's tree back at commit 799a9d5 and the lock put beside it, ``signoff run signoff/srg.toml -j 12 --release`` ended in:

::

   SIGNOFF PASS srg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its lock item passed (2 of 2), and its record check compared the 16 figures with ``runs/signoff.csv`` as committed at 799a9d5 (run J's), all within the command's tolerance. The other checks gave the figures above.

What was not run
----------------

- The drc deck on the 425 windows outside the default draw.
- A second pass of the crossing step: the round moves or copies once, on the parasitics before it, and the nets that its copies lengthen (such as ``clknet_2_1_0_core_clk``'s) are not looked at again.
