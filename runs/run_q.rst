Run Q: revision 2's layout, signed off
======================================

Run Q is revision 2's closing run. It is ``make build/srg/final.gds`` in run P's build folder (``build/srg``), at 12 threads and seed 1, started at 20:04 UTC in a checkout of commit 90f6f6c with no local change, followed by ``make signoff`` at 22:12 at commit c7f9f94, which empties ``signoff/pending`` and changes no stage's input. The inputs of synthesis to detailed route are those of run O (commit 39aed6f), so make found their stamps unchanged and began at the ECO round, whose inputs 90f6f6c changes. Every stage from the ECO round on ran anew on run O's ``detail_route.odb``: the ECO round, the threshold swap, fill and the final database, and the GDS. The figures below are the flow's own, at SS with the func constraints on the ECO round's extraction, unless a line says otherwise. The verdict is the sign-off command's.

Verdict
-------

``make signoff`` at c7f9f94, on the block built at 90f6f6c:

::

   SIGNOFF PASS srg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make: srg: SIGNOFF PASS srg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; own checks passed

Every check of the sign-off command that applies passes, and so does every own check. ``signoff/pending`` is empty. ``runs/signoff.csv`` is run Q's record from ``--record``.

What changed from run P
-----------------------

Run P (``runs/run_p.rst``) missed only the clock slew limit of 60 ps at TT, by 0.87 ps at 6 registers of stream 2's pixel packer (``word_one_q``). The ECO round had taken out the global route stage's split ``grt_clock_split_0_2215771`` ahead of them for the insertion limit, and their loads went back to ``clkbuf_4_15_0`` of the packer's ``word_one`` gate at x = 78.4 um, west of stream 2's bank 0 (x = 81.1 to 97.8 um), with every register it clocks at 103 to 109 um. The round timed that net on placement estimates, which know no macro, and the routed wire went round the macro column.

90f6f6c adds ``place_merged_drivers`` to ``flow/srg/clock_merge.tcl``. After the merge, a load whose box with its driver overlaps a macro counts as far. A buffer on a merged net with a far load that the merge moved there is moved to the centre of its far loads when it has no near load, and copied onto its own input net at that centre when it has. This is the crossing treatment of ``flow/srg/clock_cross.tcl``, decided on the placement. Tried by hand on run O's routed database with three of the splits taken out, it moved ``clkbuf_4_15_0`` 33.0 um to its nine loads and copied two other buffers. The round's after-report also prints the clock slew on its extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P
     - Run Q
   * - sign-off clock slew at TT, worst clock pin
     - 60.866 ps, 6 of 19,934 pins over 60
     - 47.133 ps (``g_stream[0].u_line_buffer.packet_in_data[63]``), none over
   * - merged nets whose driver was moved or copied
     - none
     - 5 moved, 3 copied
   * - core_clk latest register (``check_clock_tree``)
     - 340.7 ps
     - 341.6 ps
   * - cfg_clk latest register, mean gap
     - 351.3 ps, -4.1 ps
     - 349.3 ps, -3.8 ps
   * - func setup at SS (sign-off)
     - +13.5 ps
     - +19.0 ps
   * - hold at FF (sign-off, both modes)
     - +1.3 ps
     - +0.93 ps
   * - power at TT (sign-off)
     - 55.156 mW
     - 55.163 mW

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
     - 6,443
     - before: 9 setup endpoints, 39 hold endpoints in func and 74 in shift, 37 slew pins, latest core sink 428.9 ps; clock crossings 7 buffers moved and 10 copied; 25 core_clk registers after 345 ps and 9 clock splits ahead of them taken out; merged nets 5 drivers moved and 3 copied; no clock net over 60 ps; 3 signal nets split for slew; setup repair to +10.36 ps; hold repair at 12 ps: 3,734 endpoints and 1,242 buffers in func, 45 endpoints and 3 buffers in shift; 3,920 cells new, resized or moved, 7,763 nets changed, all 80,990 signal wires removed; markers 34,146, 5,089, 3,693, 151, 16, 3, 1 and 0; each of 88,782 signal nets wired; after: no setup, hold, slew or capacitance miss in either mode, worst setup +1.71 ps, worst hold +0.93 ps, latest core sink 341.6 ps
   * - threshold swap
     - 662
     - the one path under the 8 ps margin: 13 LVT logic cells to SLVT, setup from +1.71 to +18.97 ps, hold unchanged at +0.93 ps in both modes
   * - fill and final database
     - 514
     -
   * - GDS
     - about 76
     -

The after-report's new line reads ``20 clock loads over 60 ps at SS, worst 103.4 ps``. It counts the inputs of tree buffers as well as the sinks, at SS. A probe on the round's routed block with the TT Liberty and its extraction read no register clock pin over 47.2 ps at TT, which is what sign-off then found.

Sign-off
--------

The sign-off command's lines, from ``make signoff``:

::

   PASS  slack        36 of 36 items passed, 1199 s
   PASS  clocks       16 of 16 items passed, 2454 s
   PASS  drc          3 of 3 items passed, 2674 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 48330 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2388 s

Its other lines: lock 2 of 2, size 2, placement 4, structure 7, design 14, grid 7, crossings 6, bench 16 (79 s of runs), equiv 6, coverage 3 (100% of 1,371 lines, 99.38% of 487 branches), lvs 7, electrical 13, parasitics 3, corners 11, power 4, macros 11, gatesim 24, exceptions 3, constrained 19, sdc 21, mutants 2 (30 of 30, 20 of 20), rtl 6, routing 7 and goals 3 passed. ``--record`` wrote 17 figures to ``runs/signoff.csv``: among them setup slack 0.018974 ns, hold slack 0.000933 ns, 55.163 mW, 14,832.5 um2 of cells, 795,941 um of wire, and bench_word_write_max_cycles 8.

Sign-off's worst paths, from its report: func setup +19.0 ps at SS (stream 1's serializer, ``step[0]`` to ``stage[0]``), hold +0.93 ps at FF in both modes (``u_regs.write_data[4]`` to ``g_stream[0].u_reframer.restart_clear_q``), and shift setup +3.78 ns at SS (``scan_en`` to an SE pin of stream 3's serializer). Clock slew reads 47.1 ps at worst at TT, and core_clk's port registers spread by at most 29.3 ps at SS (limit 50). Static IR reads 0.70% on VDD (4.9 mV, at ``delaybuf_8_core_clk``) and 0.79% on VSS (5.56 mV, at ``clkload54``).

Own checks
----------

From ``build/srg/own_checks.txt``:

::

   PASS check_layers: 0 shapes on V7/M8/V8/M9/V9, 1495 on M7; 24 layers in the technology LEF against 24 expected
   PASS check_vt_mix: SLVT 5.4% of 89648 standard cells (limit 25%)
     core_clk sinks  19219  mean  294.9  min  180.4  max  341.6  skew 161.2 ps  (limit 350)
     cfg_clk  sinks   1161  mean  291.1  min  208.6  max  349.3  skew 140.6 ps  (limit 420)
     cfg_clk mean minus core_clk mean -3.8 ps (target within 30)
   PASS check_clock_tree: core_clk max 341.6 ps, cfg_clk max 349.3 ps, mean gap -3.8 ps
   PASS check_reset_x: 14 control outputs known on all 32 cycles after release
   PASS check_scan_shift: 64 bits through each of 8 chains, longest 2701
   PASS check_shift_clocks: all 19928 scan flops clocked in constraints/shift.sdc, 19928 with a timed hold check at SI
   check_floorplan: die 271.67 x 181.44 um, core 269.51 x 179.28 um, utilization 55.2% with 12 macros
   check_floorplan: floorplan, pins, macros, chains, output port flip-flops, spares and layers as specified

Hand-off views
--------------

``make handoff`` on run Q's routed block, beside the sign-off run, wrote every view in about 30 minutes. Its layer check passed (``PASS check_layers: 0 shapes on V7/M8/V8/M9/V9, 1495 on M7; abstract srg: 425 signal pins, supply pins VDD VSS on M7, obstructions on M1 M2 M3 M4 M5 M6 M7 SLVTN SLVTP LVTN LVTP``), and so did the read-back at both corners: 423 ports and 1,604 figures compared at each, 88 with no path in either, and no model figure better than the block's by more than 0.0002 ps (setup, ``s_axi_bready``), 0.0001 ps (clock to output) and 0.0000 ps (hold). Each corner's model is written in a session with only that corner's Liberty loaded, from func.sdc without the driving cells on the clock ports.

Release run
-----------

``signoff run signoff/srg.toml --release -j 8`` on the same build, at commit d13f4b2 (run Q's record committed), in its own output folder:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3452 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS srg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``make signoff``. Sign-off's drc with seeds 1 and 2 (``--only drc --seed N``, each in a folder of its own, beside the release run) passed with no judged violation (50,482 and 50,092 unjudged markers in the stock rules). With the default draw they covered 235 of the 532 windows (44.2%); ``runs/run_q_drc_draws.txt`` lists them, generated by ``scripts/drc_windows.py``. The other 297 windows were not checked on run Q's GDS.

Not changed
-----------

The clock tree and global route stages still read shift.sdc on top of func.sdc, so their shift-mode hold repair holds scan_en at 0 (``runs/run_p.rst``, Not changed). The ECO round times and repairs those paths on the routed block, and sign-off's shift hold passes. No build from an empty folder was made at 90f6f6c: the stages to detailed route are run O's, reused by their content stamps.
