Run P: revision 2's layout, a second ECO round
===============================================

Run P is ``make signoff`` in run O's build folder (``build/srg``), at 12 threads and seed 1, started at 15:12 UTC in a checkout of commit 9aa93ab with no local change, and started again at 17:28 at commit 32e578c, which empties ``signoff/pending`` and adds a test case, so that the sign-off command ran once more on the same block (below, Sign-off). The inputs of synthesis to detailed route are those of run O (commit 39aed6f), so make found their stamps unchanged and began at the ECO round, whose inputs 9aa93ab changes. Every stage from the ECO round on ran anew: the ECO round on run O's ``detail_route.odb``, the threshold swap, fill and the final database, and the GDS. The figures below are the flow's own, at SS with the func constraints on the ECO round's extraction, unless a line says otherwise; the verdict is the sign-off command's.

Verdict
-------

``make signoff`` at 32e578c, on the block built at 9aa93ab:

::

   SIGNOFF FAIL srg (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make: srg: SIGNOFF FAIL srg (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record; own checks passed

Both of run O's misses are mended: hold passes in both modes at every corner (worst +1.3 ps at FF), and the own clock tree check passes with core_clk's latest register at 340.7 ps. The clock slew limit of 60 ps at TT misses by 0.87 ps at 6 clock pins of stream 2's pixel packer, which the ECO round's new split removal left on a wire round a macro column. That miss stood in ``signoff/pending`` until run Q (``runs/run_q.rst``), whose ECO round mends it. Every own check passes.

What changed from run O
-----------------------

Run O missed two items (``runs/run_o.rst``): shift-mode hold from the scan_en port to 22 SE pins (-12.0 ps at FF), and core_clk's latest register at 361.8 ps against 350 ps. 9aa93ab changes the ECO round for both.

Shift-mode hold. The flow reads a mode's constraints with ``read_sdc`` in the session that already holds the other mode's, and ``read_sdc`` adds to what is there. ``constraints/func.sdc`` sets a case analysis of 0 on scan_en, and ``constraints/shift.sdc`` leaves scan_en free but does not remove it, so in every shift-mode step of the ECO round scan_en stayed at 0 and no path from it was timed. A probe on run O's final database with the flow's own extraction and both corners loaded, reading ``constraints/shift.sdc`` alone, found the same 22 misses at FF as sign-off (worst -11.89 ps at ``g_stream[0].u_line_buffer.packet_length[5][0]``'s SE pin), none at SS, and 36 scan_en endpoints under the round's 12 ps hold margin at FF. The reference pin that ``at_mean_arrival`` picks with both corners loaded differs from sign-off's, one corner at a time, but the slack at that pin differed by 0.12 ps only. ``read_mode_constraints`` in ``flow/srg/eco_route.tcl`` now takes the case analysis off before each read, and fails when a mode other than func leaves scan_en constant; the ECO round and the threshold swap stage read every mode through it. The clock tree and global route stages still read shift on top of func (below, Not changed).

Insertion delay. On run O's final database all 20 core_clk registers over 350 ps sat in stream 2's pixel packer behind clock splits of the global route stage: the split ahead of the packer's two clock gates drove 3.0 fF, and the split ahead of the latest four registers 1.8 fF, each adding a stage of about 20 ps. ``flow/srg/clock_merge.tcl`` takes out every such split ahead of a register later than 345 ps at SS (5 ps inside the limit of ``scripts/check_clock_tree.tcl``) and puts its loads back on the net that fed it; the round's split of slow clock nets, which follows, splits again any net whose pins then read over 60 ps. On run O's final database, with the changed nets estimated, this took 9 splits out and the latest register from 361.8 ps to 345.1 ps; one merged net, with two clock gates at 86 and 101 ps of slew, was split again.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis to detailed route
     - (run O)
     - run O's databases, reused by their stamps
   * - ECO round
     - 5,953
     - before: 9 setup endpoints, 39 hold endpoints in func and 74 in shift (scan_en now timed), 37 slew pins, latest core sink 428.9 ps; clock crossings 7 buffers moved and 10 copied; 25 core_clk registers after 345 ps and 9 clock splits ahead of them taken out; 1 clock net over 60 ps split again; 3 signal nets split for slew; setup repair from 3 endpoints to +10.36 ps; hold repair at 12 ps: 3,829 endpoints and 1,183 buffers in func, 45 endpoints and 3 buffers in shift (worst before it -12.25 ps, ``packet_length[5][0]``'s SE pin); 4,006 cells new, resized or moved, 7,953 nets changed, all 80,923 signal wires removed; markers 34,003, 5,044, 3,558, 157, 9, 1 and 0; each of 88,905 signal nets wired; after: no setup, hold, slew or capacitance miss in either mode, worst setup +2.92 ps, worst hold +1.31 ps, latest core sink 340.7 ps
   * - threshold swap
     - 567
     - the one path under the 8 ps margin: 13 LVT logic cells to SLVT, setup from +2.92 to +13.51 ps, hold unchanged at +1.31 ps in both modes
   * - fill and final database
     - 387
     -
   * - GDS
     - 39
     -

Sign-off
--------

The first ``make signoff`` (9aa93ab) ran the sign-off command with run O's two rows still in ``signoff/pending``. Its slack check then failed only on the row: ``fail pending/*: nothing fails under the pending row srg:slack: remove the row``, with every timing item passed. scripts/check_clock_tree.tcl on the final database passed (core_clk's latest register 340.7 ps). The command was stopped there, after its power check, and 32e578c empties the file. The second ``make signoff`` found every stage up to date and ran the sign-off command and the own checks alone:

::

   PASS  slack        36 of 36 items passed, 777 s
   FAIL  clocks       14 of 16 items passed, 2093 s
           fail slew/func/TT: 60.866 ps (at most 60), g_stream[2].u_unpacker.u_packer.word_one_q[120]$_DFF_P_/CLK; 6 of 19934 pins over
           fail slew/shift/TT: 60.866 ps (at most 60), g_stream[2].u_unpacker.u_packer.word_one_q[120]$_DFF_P_/CLK; 6 of 19934 pins over
   PASS  drc          3 of 3 items passed, 2301 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 48248 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2412 s

Its other lines: lock 2 of 2, size 2, placement 4, structure 7, design 14, grid 7, crossings 6, bench 16 (63 s of runs), equiv 6, coverage 3 (100% of 1,371 lines, 99.38% of 487 branches), lvs 7, macros 11, electrical 13, parasitics 3, corners 11, gatesim 24, power 4, exceptions 3, constrained 19, sdc 21, rtl 6, mutants 2 (30 of 30, 20 of 20), routing 7 and goals 3 passed. Static IR reads 0.70% on VDD (4.91 mV) and 0.80% on VSS (5.57 mV). ``--record`` wrote 17 figures to ``runs/signoff.csv``: among them setup slack 0.013514 ns, hold slack 0.00131 ns, 55.156 mW, 14,841 um2 of cells, 796,590 um of wire, and bench_word_write_max_cycles 8.

Sign-off's worst paths, from its reports: func setup +13.5 ps at SS (stream 1's serializer, ``step[0]`` to ``stage[0]``), then the NCO paths (stream 2's ``increment[2]`` to ``pace`` +24.7 ps, stream 0's ``increment[0]`` to ``accumulator[31]`` +27.2 ps); hold +1.3 ps at FF in both modes (``u_regs.write_data[4]`` to ``g_stream[0].u_reframer.restart_clear_q``); shift setup +3.76 ns at SS.

The clock slew miss. The six pins (``word_one_q[117]``, ``[118]``, ``[120]``, ``[121]``, ``[123]`` and ``[125]``, 60.15 to 60.87 ps at TT, with ``[112]`` and ``[113]`` at 58.3 and 59.2 ps) hang on ``clknet_4_15_0`` of the packer's ``word_one`` gate. A probe on the final database with sign-off's TT parasitics reads its BUFx16f at x = 77.8 um, on the west side of stream 2's bank 0, its output at 11.9 ps, and nine of its ten loads at x = 103 to 109 um on the east side, behind 11.6 fF of wire; the tenth is the tree builder's dummy load beside the driver. Before the round, the global route stage's split ``grt_clock_split_0_2215771`` drove five of these registers from x = 107.9 um. The round took that split out for the insertion limit, and its split of slow clock nets, which reads the changed nets on placement estimates, read this net's pins under 60 ps (27 to 31 ps at SS in the trial on run O's final database), so it did not split the net again; routed, the wire goes round the macro column. The mend keeps a driver beside such loads: for a split whose loads lie across a macro column from the net that feeds it, the split's input goes to that net's driver's input instead (the copy of ``flow/srg/clock_cross.tcl``), which takes out the stage and keeps the short wire. That is one more ECO round with its full route (99 minutes in this run), which this run did not make. Run Q's round moves or copies the driver of such a net to its loads instead (``runs/run_q.rst``).

Own checks
----------

From ``build/srg/own_checks.txt``, in the second ``make signoff``:

::

   PASS check_layers: 0 shapes on V7/M8/V8/M9/V9, 1519 on M7; 24 layers in the technology LEF against 24 expected
     cells counted: 89771, LVT 84915 (94.6%), SLVT 4856 (5.4%), RVT 0 (0.0%), unknown 0 (0.0%)
   PASS check_vt_mix: SLVT 5.4% of 89771 standard cells (limit 25%)
     core_clk sinks  19219  mean  296.2  min  174.4  max  340.7  skew 166.3 ps  (limit 350, latest g_stream[1].u_unpacker.u_msa.g_staged[5].g_lane[2].g_kept.value[7]$_SDFF_PN0_/CLK)
              register    18906  min  255.6  max  340.7
     cfg_clk  sinks   1161  mean  292.1  min  209.7  max  351.3  skew 141.6 ps  (limit 420, latest u_regs.g_stream[1].g_setting[2].u_word.g_byte[3].g_used.g_bit[29].g_flop.stored$_DFF_P_/CLK)
     cfg_clk mean minus core_clk mean -4.1 ps (target within 30)
   PASS check_clock_tree: core_clk max 340.7 ps, cfg_clk max 351.3 ps, mean gap -4.1 ps
   PASS check_reset_x: 14 control outputs known on all 32 cycles after release
   PASS check_scan_shift: 64 bits through each of 8 chains, longest 2701
   PASS check_shift_clocks: all 19928 scan flops clocked in constraints/shift.sdc, 19928 with a timed hold check at SI
   check_floorplan: die 271.67 x 181.44 um, core 269.51 x 179.28 um, utilization 55.2% with 12 macros
   check_floorplan: 76 spare clusters, 836 cells, 109.7 um2, per stripe [16, 20, 25, 15] from stream 0, every row point within 21.0 um of one
   check_floorplan: floorplan, pins, macros, chains, output port flip-flops, spares and layers as specified

Shift timing reaches all 19,928 scan flip-flops: each has a clock edge and a timed hold check at SI in constraints/shift.sdc, and the ECO round now times the paths from scan_en to their SE pins as sign-off does.

Hand-off views
--------------

``make handoff`` on run P's routed block, beside the first sign-off run, wrote every view (about 30 minutes, most of it in the two corners' port figures). Its layer check passed (``PASS check_layers: 0 shapes on V7/M8/V8/M9/V9, 1519 on M7; abstract srg: 425 signal pins, supply pins VDD VSS on M7, obstructions on M1 M2 M3 M4 M5 M6 M7 LVTP SLVTN LVTN SLVTP``), and so did the read-back at both corners: 423 ports, 1,604 figures compared at each, 88 with no path in either, and no model figure better than the block's by more than 0.0002 ps (setup), 0.0001 ps (clock to output) and 0.0000 ps (hold). ``doc/integration.rst`` and its two read-back tables keep run N's figures, since run P's block is not signed off.

Not changed
-----------

The clock tree and global route stages read shift.sdc on top of func.sdc as the ECO round did before 9aa93ab, so their shift-mode hold repair still holds scan_en at 0. Mending them would run the flow again from the clock tree stage, whose stages to detailed route took 2.8 hours in run O and the ECO round 1.7 more in run P; run P did not do that, and the ECO round now times and repairs those paths on the routed block.

Not run
-------

The release run (``signoff run --release``) and further drc draws were not run on run P's block, since it is not signed off. No build from an empty folder was made at 9aa93ab: the stages to detailed route are run O's, reused by their content stamps.
