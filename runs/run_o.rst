Run O: revision 2's layout
==========================

Run O is the flow on revision 2's sources in the build folder ``build/srg``, at 12 threads and seed 1. Its stages to the clock trees ran with ``make detail_route THREADS=12`` on the RTL of 55be7f8 (the RTL, constraints and flow inputs of every stage to the clock trees are the same at 77c843c and later), and that make was stopped in its global route. ``make signoff`` was then started in the same checkout at commit e77a049, with no local change, at 05:55 UTC. make found the stamps of synthesis to the clock trees unchanged, since their inputs' content was the same, and began at global route. It was stopped after the ECO round, at 09:45, to add the threshold swap stage, and started again at 09:49 with that stage in the working tree (committed unchanged as b5c1c9a); the stage changes no input of an earlier stage, so make began at it. Sign-off then failed its crossings check on the reset pins in shift mode (below), and the command was stopped after its coverage check, at 10:08; ``make signoff`` was started a third time at 10:09 with the shift-mode crossing entry in ``signoff/srg.toml`` (committed unchanged as 39aed6f), and found every stage up to date, so it ran the sign-off command and the own checks alone. Every stage's inputs are therefore those of 39aed6f. The figures below are the flow's own reports, at SS with the func constraints, on the flow's wire estimates up to detailed route and on the ECO round's extraction after it, unless a line says otherwise; the verdict is the sign-off command's.

Verdict
-------

``make signoff`` (its third start, on the stages of the second and the sources of 39aed6f):

::

   SIGNOFF FAIL srg (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Shift-mode hold misses by 12.0 ps at FF, and the own clock tree check fails on core_clk's insertion (361.8 ps against 350 ps); both are below under Sign-off, and both stand in ``signoff/pending``, which was written while this sign-off run was under way, after its slack check had reported. Every other check of the command passed, and every other own check.

First attempt
-------------

The first attempt ran on the RTL of ad4899e with the shift constraints of 2ad10d6. Synthesis gave 75,243 cells (19,943 flip-flops), the floorplan filled the fixed die to 50.7%, and the clock tree stage ended at -0.40 ps of setup slack, on stream 2's NCO path from ``accumulator[0]`` to ``pace``. Global route then went into extra rounds for overflow and was stopped in its 25th of 50, after 30 minutes, to take in 55be7f8.

At placement, 2,461 cells without a unit's name stood in a 30 x 34 um box between the registers and the demultiplexer. They were taken for the compare of the pending and active tables that found the streams a TABLE_LOAD cuts, and 55be7f8 replaced the compare by a cut of every stream at every TABLE_LOAD. That reading was wrong. Synthesis drops the unit's name from every cell it maps, so the box counted all mapped cells there, and the same box held 1,852 such cells after 55be7f8. The probes below show that the overflow lies elsewhere and was there before the mends. The change stands on its own, since a TABLE_LOAD acts only while every stream is disabled, and it saves about 1,100 cells.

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
     - 4,955
     - 0 overflow after 14 extra rounds, 970,089 um of wire; before repair WNS -215.8 ps and hold -105.8 ps, the worst setup paths from ``u_core_reset_sync.rst_logic``; 48 clock nets over 50 ps, 41 split, then 15 and 8. Repair: setup from -192.9 ps over 1,084 endpoints to +0.025 ps (27 buffers, 70 cells resized); func hold from -92.44 ps over 1,732 endpoints to -15.96 ps at one scan input (``RSZ-0064``, 16 buffers); the shift-mode hold repair ended at +5.00 ps (4 buffers). After the incremental route: 85,841 cells, 14,551 um2, SLVT 5.6%, WNS -45.05 ps and TNS -810.69 ps, the worst paths again the core reset's fan-out to the symbol FIFOs' input clock gates
   * - detailed route
     - 3,623
     - 33,408, 4,909, 3,622, 192, 13, 3, 3 and 0 markers
   * - ECO round
     - 4,661
     - before: 9 setup and 39 hold endpoints in each mode, 37 slew pins, latest core sink 428.9 ps; clock crossings 7 buffers moved and 10 copied, 3 signal nets split for slew; setup repair from 3 endpoints to +10.36 ps; hold repair at 12 ps: 3,753 endpoints and 644 buffers in func, 1 and 1 in shift; 3,880 cells new, resized or moved, 7,682 nets changed, all 81,077 signal wires removed; markers 33,593, 4,884, 3,678, 199, 13, 4, 4 and 0; each of 88,788 signal nets wired; after: 1 setup endpoint at -4.73 ps, no hold, slew or capacitance miss, worst hold +1.77 ps in each mode, latest core sink 361.8 ps
   * - threshold swap
     - 504
     - the one path under the 8 ps margin (stream 3's serializer, ``step[1]`` to ``stage[5]``): 13 LVT logic cells to SLVT, setup from -4.73 to +16.67 ps (the block's worst path after it), hold unchanged at +1.77 ps in both modes
   * - fill and final database
     - 403
     -
   * - GDS
     - 48
     -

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

Sign-off
--------

The first sign-off run, on the finished block, failed crossings (4 of 5 items): shift mode found the two reset pins' crossings into ``u_core_reset_sync.rst_meta`` and ``u_cfg_reset_sync.rst_meta`` with no entry, since the shift constraints now leave scan_en free and the synchronizers' first flip-flops take the pins at D in that mode too. The configuration's reset entry named func mode only; 39aed6f adds a shift-mode entry with its reason, and ``signoff run --only crossings`` then passed 5 of 5 items on the same block.

The third ``make signoff``'s sign-off command, on the same block, ended:

::

   FAIL  slack        34 of 36 items passed, 1156 s
           fail hold/shift/TT: -0.008919 ns (at least 0), scan_en to g_stream[0].u_line_buffer.packet_length[5][0]$_SDFFCE_PN0P_/SE; 16 of 62024 endpoints miss, by 0.03107 ns in all
           fail hold/shift/FF: -0.012015 ns (at least 0), scan_en to g_stream[0].u_line_buffer.packet_length[5][0]$_SDFFCE_PN0P_/SE; 22 of 62024 endpoints miss, by 0.09913 ns in all
   PASS  drc          3 of 3 items passed, 2324 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 48283 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2390 s
   SIGNOFF FAIL srg (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its other lines: lock 2 of 2, size 2, placement 4, structure 7, design 14, grid 7, equiv 6, crossings 6, bench 16 (76 s of runs), coverage 3 (100% of 1,371 lines, 99.38% of 487 branches), lvs 7, electrical 13, parasitics 3, corners 11, macros 11, exceptions 3, constrained 19, clocks 16, sdc 21, gatesim 24, power 4 (55.2 mW), mutants 2 (30 of 30, 20 of 20), rtl 6, routing 7 and goals 3 passed. Static IR reads 0.70% on VDD (4.9 mV) and 0.80% on VSS (5.57 mV). ``--record`` wrote 17 figures to ``runs/signoff.csv``: among them setup slack 0.016665 ns, hold slack -0.012015 ns, 14,834.4 um2 of cells, 796,171 um of wire, and bench_word_write_max_cycles 8.

The two misses:

- Shift-mode hold (slack, 34 of 36 items): 22 of 62,024 endpoints at FF, worst -12.0 ps, and 16 at TT, worst -8.9 ps, every one from the scan_en port to the SE pin of a scan flip-flop, the worst at ``g_stream[0].u_line_buffer.packet_length[5][0]`` (``packet_length[5][0..2]`` and ``[6][0]``, ``[6][3]`` at -5 to -12 ps among them). The port's input delay is referenced to a register clock pin at the tree's mean arrival (0.188 ns at FF in sign-off's constraints), and the worst SE pin's clock arrives at 0.217 ns, 29 ps later, while scan_en reaches it 30 ps after the reference. The ECO round's own extraction found no shift hold miss (worst +1.77 ps in each mode, one endpoint under 5 ps), and its hold repair keeps a 12 ps margin in both modes; why its shift-mode figures at these pins differ from sign-off's was not found.
- Insertion delay (own check): core_clk's latest register at 361.8 ps at SS against 350 ps, 20 registers over the limit, all in stream 2's pixel packer (``g_stream[2].u_unpacker.u_packer``, ``word_one_q`` and ``acc``). The ECO round's clock crossings took the latest register from 428.9 ps to 361.8 ps (7 buffers moved to their loads, 10 copied), and the round accepts a result that is no later than before it.

Both stand in ``signoff/pending``. Each needs another ECO round, with the full route that follows its edits (78 minutes in this run).

Sign-off's worst paths otherwise: func setup +16.7 ps at SS (stream 1's serializer, ``step[0]`` to ``stage[0]``), then the NCO paths (stream 2's ``increment[2]`` to ``pace`` +25.7 ps, stream 0's ``increment[0]`` to ``accumulator[31]`` +27.9 ps); func hold +1.8 ps at FF (``u_regs.write_data[4]`` to ``g_stream[0].u_reframer.restart_clear_q``); shift setup +3.9 ns.

Own checks
----------

From ``build/srg/own_checks.txt``, in the third ``make signoff``:

::

   PASS check_layers: 0 shapes on V7/M8/V8/M9/V9, 1483 on M7; 24 layers in the technology LEF against 24 expected
     cells counted: 89654, LVT 84790 (94.6%), SLVT 4864 (5.4%), RVT 0 (0.0%), unknown 0 (0.0%)
   PASS check_vt_mix: SLVT 5.4% of 89654 standard cells (limit 25%)
     core_clk sinks  19219  mean  295.2  min  175.3  max  361.8  skew 186.5 ps  (limit 350, latest g_stream[2].u_unpacker.u_packer.word_one_q[76]$_DFF_P_/CLK)
     cfg_clk  sinks   1161  mean  292.1  min  208.7  max  350.9  skew 142.3 ps  (limit 420, latest u_regs.g_stream[1].g_setting[2].u_word.g_byte[3].g_used.g_bit[29].g_flop.stored$_DFF_P_/CLK)
     cfg_clk mean minus core_clk mean -3.1 ps (target within 30)
     core_clk insertion 361.8 ps over 350 ps
   FAIL check_clock_tree: core_clk max 361.8 ps, cfg_clk max 350.9 ps, mean gap -3.1 ps
   PASS check_reset_x: 14 control outputs known on all 32 cycles after release
   PASS check_scan_shift: 64 bits through each of 8 chains, longest 2701
   PASS check_shift_clocks: all 19928 scan flops clocked in constraints/shift.sdc, 19928 with a timed hold check at SI
   check_floorplan: die 271.67 x 181.44 um, core 269.51 x 179.28 um, utilization 55.2% with 12 macros
   check_floorplan: 76 spare clusters, 836 cells, 109.7 um2, per stripe [16, 20, 25, 15] from stream 0, every row point within 21.0 um of one
   check_floorplan: floorplan, pins, macros, chains, output port flip-flops, spares and layers as specified

The count of 20 core_clk registers over 350 ps comes from a copy of the clock tree check, outside the tree, that printed every sink's arrival on the same database and parasitics. Shift timing reaches all 19,928 scan flip-flops: each has a clock edge and a timed hold check at SI in constraints/shift.sdc.

Not run
-------

The hand-off views (``make handoff``), the release run (``signoff run --release``) and further drc draws were not run on run O's block, so ``doc/integration.rst`` keeps run N's figures.

Run P (``runs/run_p.rst``) runs the ECO round again on run O's routed database, with both misses mended.
