SRG design review
=================

The plan, now written out in :doc:`plan` and :doc:`floorplan`, was reviewed against the requirements before design work began. Three readings were made independently, one for ordinary operation, one for limits and mode changes, and one for budgets (area, pins, timing across boundaries and corners, clocks and power). A finding was kept only when it came with a failing case worked through step by step, and the budgets were recomputed rather than taken from the plan. All fifteen findings led to a change in the plan, so every row gives a fix.

After the RTL freeze a second reading of the plan found six more cases (R16 to R21), and a third, after the first full sign-off run, five more (R22 to R26). Nothing was run to find them. Each one then got a directed run or check on the design as it stood. Four needed a change, three in the RTL (R16, R18, R20) and one in the floorplan (R17). The design already handled the other two (R19, R21), so only their tests were added.

Release 1.0 was then read as a hand-off, against its records and one ``make signoff`` on a clean checkout, and five more findings came out (R27 to R31). None needs an RTL change, so the RTL stays at the second freeze (dc1d3c8). Each was fixed in the flow or the hand-off, and release 1.1 carries the fixes: its closing run (run N, ``runs/run_n.rst``) passes sign-off (``doc/release_notes.rst``).

Testbench runs are named as the testbench selects them (``test=NAME``), and all twelve in the default list pass on the RTL in sign-off's bench check. Every run holds each downstream port to the transfer unit rule of R16 and watches the ports and AXI responses as R21 requires. The physical checks are ``check_power_grid`` at the end of ``make floorplan`` and ``make place``, ``scripts/check_floorplan.py`` and ``scripts/check_reset_x.sh`` in ``make ci``, and ``scripts/check_clock_tree.tcl``. Sign-off's power, ir and timing checks need a routed layout and have not run yet, and a row that rests on them says so.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At W = 8 a stream of 32 contiguous slots arrives at 16 symbols a cycle for 8 beats. The symbol that completes the word of the last beat waits about 7 cycles in the symbol FIFO and reaches its bank 11 to 14 cycles after the pin took it, so a bound counted from the pin fails in ordinary traffic.
     - serious
     - The 8-cycle bound counts from the cycle in which the group holding the word's last symbol leaves the FIFO, over the six stages that the specification lists. The FIFO wait is reported as a figure of its own.
     - The unpacker's word latency assertion in every run, which requires every word on its output five cycles after the group that completes it left the FIFO, and the model's figures in ``test=workload``, a worst FIFO wait of 7 cycles and a worst pin-to-write of 18 cycles
   * - R2
     - Stream 1 carries 594 Mpixel/s in 12 slots while its loop is still unlocked or ``dn1_ready`` is held low for a retrain. Its 2,048-pixel buffer fills in 3.4 us, and a shared ``up_ready`` would then stop streams 0, 2 and 3 and lose upstream data.
     - serious
     - ``up_ready`` is low only in core reset. A stream that cannot write drops its data up to the next frame start and sets OVERFLOW, and its loop holds its integrator while its port is stalled.
     - ``test=stall``, which holds ``dn1_ready`` low until stream 1 reports OVERFLOW while the other three streams are checked exactly and the upstream port takes a beat on every cycle
   * - R3
     - At 1920x1080, 8 bpc and four lanes, the pace that releases pixels 1918 and 1919 also ends the line. Those pixels still need three downstream beats, so a BS sent on the next beat overtakes them on every line.
     - serious
     - Counter events enter the reframer's output queue as tagged entries, in order with the pixels that the same paces release. Since R16 the release queue keeps the same order with counts, each BS with the bits released after it.
     - The scoreboard's pixel count and symbol order for every output line in every run, with streams at 8 and 10 bpc in ``test=workload``
   * - R4
     - At W = 16 the packer finishes 1.33 words a cycle at 8 bpc against one write, and packets arrive at 16 symbols a cycle into a 64-bit buffer. A width of 6 or 10 splits the four symbols of a slot.
     - serious
     - W is 8, 12 or 16. Two words finished in one cycle go to different banks, and packets pass a staging register on the way to the packet buffer.
     - The trial synthesis at 8, 12 and 16 (``runs/trial_synthesis.rst``), which kept W = 8, and ``test=packets``, with malformed and cut-short packets among every stream's packets and stream 0 in 32 slots
   * - R5
     - The input is 3840x2160 at 60 Hz with a vertical total of 2,250, and the output is programmed to 2,222. The loop locks lines, so each output frame ends 28 lines early and the next one reads lines that are not yet written.
     - serious
     - V_TOTAL, V_ACTIVE and H_ACTIVE must equal the upstream MSA, and a mismatch sets VMISMATCH. The specification states the horizontal limit (swing, setpoint and one MTP burst within 2,048 pixels).
     - ``test=lock``, with changed horizontal totals that lock and a mismatched vertical total that sets VMISMATCH
   * - R6
     - At W = 8 an ACT moves a stream from slots 32 to 63 to slots 1 to 32. Its last old burst (beats 8 to 15) runs straight into its first new one (beats 0 to 8), 17 beats in a row, and the FIFO needs 132 symbols where 96 were planned.
     - serious
     - The FIFO holds two joined bursts and one read, 2k(4 - W/4) + W symbols at the largest k, which is 136 at W = 8 and 108 at W = 12.
     - ``test=act``, which moves stream 3 from slots 32 to 63 to slots 1 to 32 under full traffic and checks it exactly
   * - R7
     - The synchronized reset rises after edge 1. At edge 2 the input register clears while ``up_ready``, still high, accepts a beat, so logic in reset takes a transfer. An AXI write accepted at that edge never gets its response.
     - serious
     - Each domain has two reset phases. The port handshake registers take the synchronizer's output, and every other flip-flop takes a copy one cycle later.
     - ``test=core_reset``, with an upstream beat offered through the reset and taken four edges after release, and ``test=cfg_reset``, with an AXI write offered at the reset edge and a read and a write offered at release
   * - R8
     - The reframer's line counter is clock-gated by the line-end pace. A core reset at line 700 stops the NCO, the gate never opens, and the counter still holds 700, so the next frame is 1,460 lines long. Gated FIFO pointers keep stale values the same way, and stay unknown after power-up.
     - serious
     - Every clock gate opens while its domain's ``rst_logic`` is asserted.
     - ``test=core_reset`` and ``test=cfg_reset``, and ``scripts/check_reset_x.sh``, the four-state simulation of the synthesized netlist in which no control output may be unknown after reset
   * - R9
     - Both macros carry VDD and VSS on M4 rails 0.096 um wide at 0.768 um pitch. Rotated, the rails run parallel to M5, and a stock M5 strap pair overlaps them only in slivers, so at most one net of each macro connects.
     - serious
     - A grid of its own for each rotated macro, with an M5 strap on every rail, M6 straps every 2.7 um across the macros, and macro origins on the M5 track grid.
     - ``check_power_grid`` on VDD and VSS in ``make floorplan`` and ``make place``, with every macro rail strapped. Sign-off's macros, grid and ir checks have not run yet on a routed layout
   * - R10
     - The macros' Liberty charges 1.345 pJ on every clock edge, and sign-off adds 3.0 mW per bank and 1.2 mW per packet buffer. With ungated clocks the macros take 73 mW and the block about 115 mW, so a grid sized for 70 mW reads about 4.9% of drop.
     - serious
     - The grid is sized for the ungated macro power plus the logic, about 141 mW with the logic scaled to the real flip-flop count (estimate), with M6 every 2.7 um over the macros and M7 pairs every 10 um, and every macro clock is gated on access.
     - Sign-off's power and ir checks on the workload, which have not run yet on a routed layout
   * - R11
     - 1080p60 on HBR3 with 0.5% down-spread. Mvid worked out from the nominal 810 MHz is 6,008, while the true figure is 6,023.
     - minor
     - Mvid is twice the number of paces counted over 32,768 accepted downstream beats, so it follows the real symbol rate.
     - ``test=mvid``, whose ready patterns model slower symbol clocks on all four ports
   * - R12
     - The active payload table is on core_clk, so a core reset cleared it while the stream enables survived, and no ACT follows to load it again.
     - minor
     - The active table keeps its contents through a core reset alone and is cleared while the cfg domain is in reset.
     - ``test=core_reset``, which checks that the active table is kept and traffic resumes on the same allocation, and ``test=cfg_reset``, which checks that the table is cleared
   * - R13
     - 14,000 scan flip-flops at 0.36 um2 take 5,100 um2 of the 7,000 um2 first budgeted for all cells.
     - minor
     - The outline is computed from the synthesized area with every flip-flop at its scan cell's area. The netlist came out larger, with 22,619 flip-flops and 13,639 um2 of cells, so the die grew to 279.3 x 186.3 um at 50% utilization.
     - ``runs/trial_synthesis.rst`` and ``runs/placement.rst``, and the utilization check of ``scripts/check_floorplan.py`` in ``make ci`` (49.8% on the global placement database)
   * - R14
     - R270 turns a north-facing bank's pins the right way but puts ``rd_out`` at its west end, about 150 um from its reframer, with the write data crossing it.
     - minor
     - North-facing banks use R90 mirrored top to bottom, which keeps the read data at the east end. R17 replaced this with upright macros.
     - Replaced by R17. Until then the floorplan stage's own check and ``scripts/check_floorplan.py`` in ``make ci`` checked where ``rd_out[0]`` lands and had to fail on a bank turned R270 (``tests/cases/floorplan_r270.tcl``)
   * - R15
     - The two trees share no buffer. With cfg_clk built to 420 ps against core_clk at 350 ps, a cfg_clk-to-core_clk path loses about 108 ps to the difference and OCV, and at FF each cfg_clk register capturing core_clk data needs about 55 ps of hold padding.
     - minor
     - The cfg_clk tree is built to within 30 ps of core_clk's insertion, and 420 ps is only a bound.
     - The second clock tree (``runs/clock_tree_second.rst``) holds cfg_clk's mean insertion 1.8 ps from core_clk's (350 and 349 ps), but core_clk's latest register, at 390 ps, is not yet within its 350 ps. ``scripts/check_clock_tree.tcl`` has not run yet on a routed layout
   * - R16
     - 1080p60 at 24 bpp on four HBR3 lanes. A pace comes every 13.5 core cycles, so three pixel groups reach the serializer about every 22 link symbols. The serializer sent fill whenever its queue ran dry, so a transfer unit carried 3 data groups, FS to FE, 3 data groups, FS to FE and so on, where DisplayPort SST wants a unit's data together at its start and one fill run after it.
     - serious
     - At group 0 of each 64-group unit the serializer fixes k, the released data groups it holds (62 in place of 63), sends exactly those back to back, and ends the unit with BS or one fill run from FS at group k to FE at group 63. Released words wait in the line buffer until they are sent, and the three-entry output queue became a release queue that keeps only counts.
     - ``test=units``, four streams paced as 1080p60 on four HBR3 lanes with every port ready in 81% of cycles, and ports 0 and 2 held not ready in mid-line so that a unit finds up to 63 groups and must send 62. The sink of every run holds every port to the unit rule. Before the fix ``test=units`` failed on every line (FE at group 23 of a fill run in transfer unit 0, after FS at group 3). Units now carry 3 to 12 pixel groups (mean 8.5) at 8 bpc and 3 to 15 (mean 10.7) at 10 bpc
   * - R17
     - The floorplan turned every macro by 90 degrees (R90, and MYR90 for the north-facing banks of R14). ASAP7 is a FinFET process with one fin and gate direction for the whole die, so a macro may only be placed R0, R180, MX or MY. Turned, the macros' M4 pins also run along their edges, and pin access found no access point for ``rd_out[0]`` and ``rdata_out[0]`` (DRT-0073).
     - serious
     - Every macro stands upright (R0 or MY), in two groups, one hung from the north core edge and one standing on the south edge. The banks face each other across a line-buffer channel, the packet buffers face the reframers, and every macro pin lies on its M4 and M5 tracks. This replaces the turned banks of R14.
     - The floorplan stage's own check and ``scripts/check_floorplan.py`` in ``make ci``, which fail a macro that is not upright or whose first read pin is off its tracks, and must fail on a bank turned R90 (``tests/cases/floorplan_r90.tcl``). Pin access now finds every macro pin
   * - R18
     - The loop sampled the fill at the last pace of every output line. The line buffer holds only active pixels, so in vertical blanking it reads nearly empty, each of some 45 blank lines gives an error of about -SETPOINT, and the rate swings at the frame rate.
     - serious
     - The loop samples once per active output line, at the line's BE pace, where the fill is the lag it holds. Lines in vertical blanking take no sample, and the integrator and the increment hold through them.
     - ``test=vblank``, with 4 active lines in 24 on stream 0 (3 in 20, 4 in 16 and 2 in 12 on the others) and NCO_NOMINAL 1% off the line rate. SN_INCREMENT must not change from 16 cycles after the VB-ID of the last active line to the BS of the last line, and must stay within 1% of the line rate from the second frame on. Before the fix it moved on every blank line and swung from -4.3% to +12.1%. It now holds over 1,700 to 1,900 reads per stream in blanking and stays within 0.35%. ``test=vblank_burst``, whose sources send each line at three times the pixel rate, still fails and is not in the default list, because the last active line's proportional term stays in the increment through the whole blanking
   * - R19
     - A core reset alone while the pending payload table differs from the active one. Had the reset loaded or cleared the active table, the enabled streams would come back on an allocation that no ACT had set, or on none.
     - minor
     - None was needed. The active table's clock gate opens only for a load or a cfg reset, with no core reset term, and an ACT load is masked during the core reset. Only the tests were added.
     - ``test=core_reset``, whose pending table swaps streams 0 and 1 before the reset. Afterwards the active table must read the old value and every port must carry its own stream. ``test=cfg_reset``, in which the cfg reset must clear the active table and a stream enabled again without a load must get no slot for two frames. A demultiplexer whose load also fires in reset, and one without the table clear, each fail these runs
   * - R20
     - An enabled stream whose source stops sending video. The fill falls below the setpoint, and with strong gains a sample can drive the increment down to zero, which the saturation to the 32-bit range allowed. Then there are no paces, so no lines and no samples, and the stream never recovers.
     - serious
     - The integrator and the increment are clamped to NCO_NOMINAL +- NCO_NOMINAL/8, a window taken at the start of the stream. Software must keep NCO_NOMINAL at 8 or more, which keeps the lower limit above zero.
     - ``test=no_video``, in which stream 0's source sends three frames of lines without video and stream 1's source falls silent for three frames, and both must lock again with the right pixels. Every SN_INCREMENT read in the units, vblank, no_video, lock, stall and packets runs must lie in the window. Before the clamp the stall run left it (1,347,744,200 against 1,342,177,281 on stream 1). No run reaches the lower limit, and no_video passed before the clamp too, because its increments stayed within -11.0% and +10.9% of NCO_NOMINAL
   * - R21
     - Had ``dnN_ready``, BREADY or RREADY been registered at the pin before acting, the block would see each ready a cycle late and repeat a downstream group or an AXI response that was already taken, or lose one.
     - minor
     - None was needed. ``dnN_ready``, ``s_axi_bready`` and ``s_axi_rready`` already act on their output registers' next state through one level of logic (the skid buffer's input muxes, the BVALID and RVALID update). Only the tests were added. The constraints give ``dnN_ready`` 600 ps of the core cycle and the AXI inputs 900 ps of the cfg cycle.
     - A port monitor and an AXI monitor in every run. A group offered and not taken must stay on the port unchanged until taken, each accepted request must get exactly one response, and a response must be held until taken. ``test=act`` has every port ready in 81% of cycles at random, and ``test=axi`` holds BREADY and RREADY high through back-to-back writes and reads. A skid buffer that reloads its output while not ready, and a register block that holds BVALID a cycle too long, each fail. Sign-off's timing check has not run yet on a routed layout

   * - R22
     - The stream path width was chosen among 8, 12 and 16 only. The plan left 4 out on the grounds that its FIFO would be too deep, but its own formula, 2k(4 - W/4) + W symbols at k = 4W, gives 100 symbols at W = 4 against 136 at W = 8. At W = 8 the block had 79,934 cells at synthesis against an estimate of about 50,000.
     - serious
     - W = 4 was synthesized with the same script and came nearest the estimate (71,123 cells against 79,934 at W = 8, RTL 7ff8157), so it is now the width. A stream holds at most 16 slots, 32 Gb/s against an HBR3 port's 25.92 Gb/s, and the FIFO takes 28 groups in four banks. The outline was derived again at the second freeze (dc1d3c8) and the floorplan redone for it. The plan restates the size of each unit from synthesis.
     - ``runs/trial_synthesis.rst`` with all four widths. At W = 4 every bench allocation keeps to 16 slots, the workload loads all four streams (16, 16, 16 and 15 slots) with one upstream beat every cycle, and ``test=act`` moves a 16-slot stream toward slot 1, where the FIFO peaked at 96 of the plan's 100 symbols. The word write bound of 8 cycles and the FIFO's no-overflow assertion hold in every run
   * - R23
     - With bursty sources and a large KP_SHIFT (``test=vblank_burst``), the proportional term of the last active line's sample stayed in the increment through the whole vertical blanking, 20 of 24 lines. The rate swung by up to 2.7% between frames, and the fill twice reached line 0 before its first word, so the stream restarted.
     - serious
     - The sample of the last active line gives the increment the integrator alone, which then holds through the blanking (5a91b1c). The plan gives the pull-in rule that follows, and what software must set for it. Three runs whose settings leaned on the held proportional term were set inside the rule: ``vblank`` at 0.5% NCO_NOMINAL error instead of 1% (at 1% it restarted seven times and reached +3.0% of the line rate), ``lock`` with setpoints of 0.75 line and KI_SHIFT 19 (its 2.5-line setpoint gave samples of +18, +6, -6 and -18 words that held the integrator still, so Mvid was 1.147% off), and ``stall`` with KP_SHIFT 18 (its increment sat at the window's limit). No check was changed. These runs no longer show that the loop pulls in from a 1% error in formats of 83% blanking, which the rule now excludes.
     - ``test=vblank_burst``, with its checks unchanged, in the default runs (with ``vblank`` in one entry, since the bench may have twelve): its increment now stays within -0.34% and +0.03% of the line rate, with no restart. ``test=vblank``, ``lock``, ``stall`` and ``packets`` pass
   * - R24
     - Synthesis merged registers that drive output ports: ``up_ready`` and the four ``dnN_valid`` came from one flip-flop, each port's four K flags from one, and AWREADY and WREADY from one. A port's clock-to-output then depended on another port's placement.
     - minor
     - Every registered output port bit has a flip-flop of its own: the port registers stand in always blocks of their own with the keep attribute, which Yosys's register merging respects (f48a060). The function is unchanged.
     - ``scripts/check_floorplan.py`` traces each output port through buffers and inverters to its flip-flop and fails a port that shares it, stands behind other logic, or lies more than 50 um from its pin; ``tests/cases/port_flops.tcl`` makes two databases on which it must fail (a moved flip-flop, two ports on one flip-flop). On run E's placement 186 registered port bits have 186 flip-flops
   * - R25
     - Run D's core tree reached its latest register at 340.2 ps of the 350 ps limit, its registers spread from 225 to 340 ps, and 50 clock pins saw up to 171.5 ps of slew at TT against sign-off's 60. Any later buffer on a late branch could take the insertion over the limit.
     - serious
     - The tree stage now puts every macro clock gate on an ICGx5, adds repeaters on long clock wires, drives the root from a buffer at the core_clk pin, trims delay buffers down to a latest sink of 325 ps, and delays leaf nets that arrive more than 20 ps before the mean. The ECO stage moves each macro clock gate beside its pin and splits clock nets whose pins see more than 50 ps at SS. It also moves each core_clk tree buffer whose loads over 60 ps lie across a macro column to those loads, or copies it there when it has near loads too, judged on the routed block's extraction (run K).
     - ``scripts/check_clock_tree.tcl`` at SS without derates, and sign-off's clocks check. On run E's tree stage (``build/srg/cts.odb``, placement wire estimates) the core registers arrive from 272.8 to 322.0 ps (49.2 ps apart, from 115 in run D), the latest core sink is 322.0 ps, cfg_clk's latest 303.0 ps with its mean 18.8 ps before core_clk's, and 21 clock pins read over 60 ps at TT, the four packet-buffer read clocks (73 to 74 ps, their gates then still 34 um from the pins, which the ECO moves) and two leaf nets (up to 110 ps). On run E's global-route parasitics the same tree's latest core register is 383.4 ps and its registers spread over 100.6 ps; on its extracted routed block (without the ECO) 346.0 ps, 90.8 ps, with cfg_clk's mean 52.6 ps early, so the tree stage's wire model does not predict the routed clock. Read per register against the estimates on the same placement, nine in ten registers arrived 10 to 20 ps earlier routed; the latest ones sat behind one upper net of 224 um whose routed wire delay was 52.8 ps against 14.4 estimated, and cfg_clk's early reading came mostly from a naming fault of the flow's own SPEF (a root buffer and its net named alike). The tree stage now names buffers and nets apart (repeaters every 80 um on clock nets were tried and dropped, at 356.8 ps estimated), and the ECO round balances cfg_clk on extracted parasitics (``runs/run_e.rst``, The routed clock against the estimates). In run F the cfg_clk reading held (means 3.4 ps apart on the ECO round's extraction, 11.4 ps on the finish stage's), but the core tree's latest register read 393.7 ps routed against 332.7 ps estimated, 105 registers over 350 ps, behind two wire-bound leaf nets and across stream 3's part of the die (``runs/run_f.rst``). In run G global route splits the clock nets that its own parasitics find over 50 ps at SS, since on run F's global route they had named all 20 of the routed block's slow clock nets (``runs/run_g.rst``). On run G's routed block the ECO round's extraction reads the latest core register at 374.4 ps before the round and 373.8 ps after it, against 393.7 ps in run F, cfg_clk's mean 3.7 ps from core_clk's, and no register clock pin over 60 ps at TT (worst 46.8 ps) in a probe of the same database. Three attempts at the insertion limit (the tree stage's changes after run D, repeaters every 80 um in run F's tree stage, the split at global route in run G) leave the latest register over 350 ps; the best is run H's 373.3 ps, run G's routed block after an ECO round that routes the whole block again (``runs/run_h.rst``), against run G's 373.8 ps. Run I keeps run H's netlist, tree and route with the router's patch wires, reads the same 373.3 ps and passes sign-off, whose clocks check does not hold the insertion limit (``runs/run_i.rst``), and run J, the same flow from an empty build folder, repeats it to the picosecond (``runs/run_j.rst``). On run I's extraction, at SS without derates, 63 of 18,796 core registers arrive after 350 ps. Nearly all sit below upper nets of the core tree whose buffers legalization set against a macro column's edge, 50 to 120 um from their loads, and the leaf buffers at the far ends of those nets see 200 to 240 ps of slew and up to 67 ps of wire delay. On run J's tree (a clean build, the same tree as runs F to I), global route sends the clock nets whose loads lie across a macro column round it on M5, 1.5 to 1.8 times their Steiner length, and their far loads see three to four times the estimated wire delay. Six tree changes that copy, move or reassign the branch and leaf buffers across the columns removed those nets but raised the register mean by 4 to 9 ps and did not bring the latest register in on global route (``runs/clock_crossings.rst``), so none went into the flow. The fourth attempt fixed the crossings where they can be measured, in the ECO round on the routed block's extraction (``flow/srg/clock_cross.tcl``): every load pin of core_clk's tree, not only the sinks, is read, and a buffer whose loads over 60 ps lie across a column moves to them, or is copied there when it has near loads too; the whole block is then routed again. On run J's routed block all 63 late registers sat below two such nets (``clknet_5_6__leaf_core_clk_regs`` and ``clknet_3_1_0_core_clk``). Two trial rounds on run J's routed database read 349.9 and 347.0 ps but left 3 and 29 hold misses, because the changed clock nets were timed with no wire after the SPEF was read back; the round now estimates them after it (``runs/clock_crossings.rst``, On the routed block: the ECO round). Run K, ``make signoff`` from an empty build folder with that round (``runs/run_k.rst``), reads the latest core register at 347.6 ps against the 350 ps limit, cfg_clk's latest at 324.7 ps with its mean 6.0 ps before core_clk's, and no hold, slew or capacitance miss, and passes sign-off. R25 is closed on the limit. The review's aim of 330 ps is not met (347.6 ps, 2.4 ps inside the limit), and the core registers still spread from 250.6 to 347.6 ps against the aim of about 30 ps of skew
   * - R26
     - Software writes the nominal increment, a gain or the setpoint of a running stream in the cycle in which a line sample updates the integrator. The PI pass read the shifts from the register on every cycle while its two adder halves took their terms a cycle apart, so a write between them gave one sample two different shifts.
     - minor
     - Each line sample now copies KP_SHIFT and KI_SHIFT with the setpoint (c0b61d8), so one sample uses one value of SN_LOOP. ``doc/interface.rst`` states which sample takes a write: a register edge at or before the sample's edge acts at that sample, one a core edge later at the next; SN_NCO acts from the next stream start.
     - ``test=live_writes`` (with ``axi`` in one entry): SN_LOOP and SN_NCO writes land from two cycles before to one after a sample's edge, and each increment is checked against the model; a mid-frame SN_NCO write acts at the next start. No run catches the mixed-shift case by itself, because the run's settings drive the result to a window limit
   * - R27
     - The kit step wrote run-time copies of both macro LEFs with the first VSS rail on M4 starting 72 nm later, made when the macros stood turned (R90) and kept after they stood upright (R17). Every check of the block then read a macro that differs from the one that will be built, and a top that merges the real macro could find the block's wire beside the full-length rail at ``rd_out[0]`` (``rdata_out[0]``).
     - serious
     - The flow, the GDS stream and sign-off's ``[[macro]]`` tables read the kit's two LEFs as shipped, and the kit step writes no macro copy. No other change was needed: upright, M4 reaches the pin along its preferred direction, and the rail's end only faces the wire's end.
     - ``runs/stock_abstracts.rst``: on run K's placement every one of 744 macro access points is valid (``#macroNoAp = 0``) and the router's checker finds no marker at the twelve pins on run K's routed DEF; in run L (the first full run on the stock abstracts) pin access, the detailed route (0 violations) and sign-off's macros, routing, lvs and drc checks (drc on the default draw) pass. Runs M and N, on the same abstracts, pass pin access, the route (0 markers) and the same checks (``runs/run_m.rst``, ``runs/run_n.rst``).
   * - R28
     - The hand-off Liberty models were optimistic: the read-back let data arrive up to 24.4 ps earlier for hold than the block allows at SS, and gave the earliest clock-to-output up to 56 ps later than the block's.
     - serious
     - The model writer drops the SDC's derates, fills one table per clock-to-output arc from the latest path, and turns the reset pins' ``set_max_delay -ignore_clock_latency`` bound into a setup arc that credits the clock insertion. The hand-off now takes the block's own figures at all 423 ports at both transitions, with derates, and sets each arc of a late and an early view per corner onto them, each corner in a session of its own (``runs/timing_models.rst``).
     - ``make handoff-compare``, in ``make handoff``, reads both views as a top would and fails when a model figure is better than the block's by more than 0.01 ps at any port and transition; ``make check-models-case`` makes a hold arc 5 ps optimistic and the read-back must fail. On run K's block the largest model-minus-block difference was 0.0002 ps at SS and FF (``doc/integration_readback_ss.csv``, ``_ff.csv``). On run M's routed block (``runs/run_m.rst``) ``make handoff`` compared 1,604 figures at each corner, and the largest was 0.0002 ps (a setup figure), 0.0001 ps for hold and minimum clock-to-output at SS. On run N's, the release build, the largest was again 0.0002 ps for setup, 0.0000 ps for hold at SS and FF, and 0.0001 ps (SS) and 0.0000 ps (FF) for the minimum clock-to-output (``runs/run_n.rst``).
   * - R29
     - Sign-off's drc deck ran on 107 of the die's 532 windows, the command's default draw, in every run up to release 1.0; the other 425 were never checked, and the ECO round rewrites every signal wire after the full route.
     - serious
     - ``make drc-draws`` runs sign-off's drc with further seeds, each in a folder of its own, and ``scripts/drc_windows.py`` lists the windows that each draw ran on, their markers and the union's share of the die (``tests/cases/drc_draw_not_run`` is a draw that did not run, on which it must fail).
     - On run M's GDS (``runs/run_m.rst``, Drc draws) the default draw and seeds 1 to 4 each passed with 0 judged violations, and their union covered 300 of the 532 windows (56.4%); 232 were never drawn. On run N's GDS, the release build, the default draw and seeds 1 to 9 each passed with 0 judged violations, and their union covered 357 of the 532 windows (67.1%); 175 were never drawn, most of them over the macro columns (``runs/run_n.rst``, Drc draws). The draws stopped there for time, and the record says so.
   * - R30
     - The block had no spare cells, so a logic fix found after the base layers are made would need every mask again.
     - minor
     - 76 clusters of eleven cells each (two NAND2, two NOR2, an AOI22, an OAI22, an inverter, a buffer, two plain flip-flops and a tie cell), on a lattice over every stripe and one beside each interface's pins, placed at global placement before the clock tree, fixed and dont_touch, inputs tied low, outputs open, named ``spare_N_KIND_I`` (``doc/floorplan.rst``, Spare cells). With them in, the global route stage's clock split read the slews of the clock pins from before the split and split 34 nets in its second round where run K's had split 1; the tree reached 374.8 ps in run L. The split now calculates every delay before it reads (``runs/run_l.rst``).
     - ``scripts/check_floorplan.py`` holds their kinds, ties, open outputs, fixing and spread on every database from global placement on, and must fail on ``tests/cases/spares_corner.tcl`` (every cluster packed into one corner), in ``make ci``. On run L's global placement: 836 cells, 109.7 um2, 16, 20, 25 and 15 clusters to the stripes, every row point within 21.0 um of one. In run M the split found 23 and then 7 nets and the core tree's latest register read 346.8 ps, inside its limit, and sign-off passed every check with the spares in but slack, which missed hold by 0.056 ps at two endpoints that no spare touches. Run N, with the same spares and a 12 ps hold margin in the ECO round, passes sign-off (hold +0.363 ps) and the floorplan check, and its core tree's latest register reads 345.2 ps (``runs/run_n.rst``).
   * - R31
     - The README's routed picture drew every metal layer opaque in one hue, so the macros, channels, stripes and straps could not be told apart, and the macro names were printed over one another.
     - minor
     - ``flow/picture_routed.py`` draws the macros in grey with their names, the logic regions in one colour per unit, the signal wires of M4 to M7 faintly, the M7 VDD and VSS straps, the channels, the placement guides and the spare clusters, with a legend, at the README's width of 800 pixels.
     - The picture in the README, drawn by ``make routed-image`` from run N's GDS, the release build (``doc/images/srg_routed.png``).

Later work that changes the architecture is reviewed the same way, and its findings are added to this table.
