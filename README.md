# SRG stream regenerator

The SRG block is the DisplayPort MST-to-SST stream regenerator of a docking hub chip. It takes the multi-stream payload that the upstream link layer has decoded, splits it into four streams by time slot, and sends each one out again as a single-stream link on its own downstream port, with a pixel clock recovered by a rate loop per stream. The block is closed as one flat level, `srg`, on ASAP7 with the metal stack cut to M7, at 1.0 GHz, with 12 SRAM macros and a stream path of 4 symbols a cycle.

![Routed srg block](doc/images/srg_routed.png)

The routed block of run Q (revision 2, release 1.2) from its GDS (`make routed-image`, `flow/picture_routed.py`). Streams 0 and 1 hang their macros from the north edge, streams 2 and 3 stand theirs on the south edge, each stream's line buffer fills the channel between its two banks, the unpackers lie west of the macros and the reframers east, beside the downstream ports. The colours mark the units, grey the macros, red and blue the M7 VDD and VSS straps that run the full height, and black bars the 76 spare cell clusters.

## Status

**The sources are revision 2, and its layout, run Q (`runs/run_q.rst`), is signed off as release 1.2: it passes `make signoff`, the release run, and every target of the specification that is measured.** Revision 2 adds the RESTART status bit, keeps the sticky status bits through a cfg reset and reads 0x53524702 from ID (doc/interface.rst). It also mends three faults of release 1.1: the idle pattern after a stop behind a stalled port, a frame start after lost groups, and the MSA, which is now in the DisplayPort layout (doc/release_notes.rst, Faults of release 1.1). The word write bound is met from the pins, and shift mode times every scan flip-flop.

Run Q is `make signoff` at 12 threads in one build folder, on a checkout with no local change. Its stages to detailed route are run O's (`runs/run_o.rst`), reused by their content stamps, since their inputs are the same at 39aed6f and later. The ECO round, the threshold swap, fill and the GDS ran at commit 90f6f6c, and the sign-off command at c7f9f94, which changes no stage's input. Its verdict:

    SIGNOFF PASS srg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make: srg: SIGNOFF PASS srg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; own checks passed

Setup passes by +19.0 ps at SS and hold by +0.93 ps at FF, in both modes. Electrical, clocks, lvs, routing, ir, gate-level simulation of the routed netlist, and drc on its default draw of 107 of the 532 windows pass too. `signoff/pending` is empty, and `runs/signoff.csv` is run Q's record from `--record`. The own checks pass: layers, Vt mix (5.4% SLVT), the clock tree (core_clk's latest register 341.6 ps against 350), the four-state reset check, the scan shift through all eight chains, the shift clock check (all 19,928 scan flip-flops clocked, with a timed hold check at SI) and the floorplan check. `signoff run signoff/srg.toml --release` on the same build ended in `SIGNOFF PASS srg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, its lock and record items among the passes (`doc/release_notes.rst`).

The first two layouts of revision 2 missed. Run O missed shift-mode hold from scan_en (-12.0 ps at FF) and the insertion limit (361.8 ps), and run P, whose ECO round mends both, missed the clock slew limit by 0.87 ps at 6 clock pins. Run Q's ECO round keeps a driver beside the loads of every clock split that it takes out across a macro (`runs/run_q.rst`, What changed from run P).

Revision 2 was first planned as a metal-only ECO of release 1.1 with its spare cells (doc/eco.rst). The mends change more logic than the spares hold, so revision 2 is built by the flow from `rtl/`. The ECO's patches, stages and sign-off configuration stay in the tree, outside the build and CI, and run at commit c6d4eb9.

Release 1.1 (revision 1, commit ec140cb, run N in `runs/run_n.rst`) was the signed-off layout before revision 2. Its faults, and release 1.0 (commit 799a9d5, run K), are described in `doc/release_notes.rst`.

The table gives revision 2's figures from run Q, and release 1.1's (run N) where revision 2 has none, each row with the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Word write bound | the beat that completes a line-buffer word reaches its bank write within 8 cycles without contention | 8 cycles in revision 2, less the wait in the symbol FIFO (10 in release 1.1) | bench `test=workload` (bench_word_write_max_cycles), run Q (c7f9f94), `make signoff` |
| NCO | each 32-bit accumulate and pace decision closes in one cycle | met: stream 2's `increment` to `pace` +24.9 ps and stream 0's `increment` to `accumulator[31]` +28.1 ps at SS, among sign-off's worst core_clk paths | run Q (90f6f6c), `make signoff` |
| Upstream throughput | 1.0 beat per cycle | 1.0, with all four streams loaded (16, 16, 16, 15 slots) | bench `test=workload`, RTL dc1d3c8 |
| Core clock | 1.0 GHz, setup at SS with 5% OCV and 30 ps uncertainty | met, +19.0 ps (func), +3.78 ns (shift) | run Q (90f6f6c), `make signoff` |
| Hold at SS and FF | no violation | met in both modes, +0.93 ps at FF | run Q (90f6f6c), `make signoff` |
| Insertion delay | core at most 350 ps, cfg at most 420 ps | met: core_clk's latest register 341.6 ps; cfg_clk's latest 349.3 ps; cfg_clk's mean 3.8 ps before core_clk's (plan: within 30) | run Q (90f6f6c), `scripts/check_clock_tree.tcl` |
| Slew | 0.32 ns at every pin | met at SS, TT and FF in both modes | run Q (90f6f6c), `make signoff` |
| Clock slew | 60 ps at every clock pin at TT | met: 47.1 ps at worst over 19,934 clock pins in both modes (run P: 60.9 ps at 6 pins) | run Q (90f6f6c), `make signoff` |
| Vt mix | SLVT at most 25% of cells | 5.4% of 89,648 cells | run Q (90f6f6c), `scripts/check_vt_mix.tcl` |
| Utilization | 50% on a 3:2 rectangle | 50.5% at the floorplan, die 271.674 x 181.440 um (49,292 um2, goal at most 49,293), fixed from release 1.1's netlist (49.9%) | run O floorplan (55be7f8); run E floorplan (dc1d3c8) |
| Port budgets | upstream in 400 ps, downstream out 500 ps, AXI 1.1 ns | constrained; sign-off's sdc and constrained checks pass | run Q (90f6f6c), `make signoff` |
| Static IR | at most 3% per rail | VDD 0.70% (4.9 mV), VSS 0.79% (5.56 mV), fed over all 27 M7 pin shapes per rail, at 55.2 mW | run Q (90f6f6c), `make signoff` |
| Layers | M1 to M7 only | no shape on V7, M8, V8, M9 or V9 in the GDS (1,495 shapes on M7) | run Q (90f6f6c), `scripts/check_layers.py` |
| DRC, LVS | the kit's decks | pass: drc on the 107 of 532 windows drawn by default, with no judged violation (48,330 markers in 16 rules that stock blocks break too are not judged), sign-off's routing check (7 of 7), and LVS (the kit has no LVS deck; the command traces metal to the cells' pins, 7 of 7); two further draws on run Q's GDS (seeds 1 and 2) passed with no judged violation, and the three covered 235 of the 532 windows (44.2%, `runs/run_q_drc_draws.txt`) | run Q (90f6f6c), `make signoff` |
| Cells | about 50,000 (estimate) | 74,140 synthesized at W = 4 (sign-off counts 74,128), 89,648 standard cells routed (without fill, taps and decaps) | run O synthesis (55be7f8), run Q (90f6f6c) |
| Coverage | 90% of lines and branches | 100% of lines (1,371), 99.4% of branches (484 of 487) | run Q (c7f9f94), `make signoff` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | run Q (c7f9f94), `make signoff` |

The RTL was frozen a second time at commit dc1d3c8 (doc/plan.rst, RTL freeze), at W = 4, and the die was fixed from that netlist at 271.674 x 181.440 um. The run records are in `runs/`, listed in `runs/index.rst` (run Q: `runs/run_q.rst`, run N: `runs/run_n.rst`, run K: `runs/run_k.rst`). The hand-off views and what the top level needs are in `doc/integration.rst`, with run Q's figures.

## Known weaknesses

- The core tree meets its insertion limit in run Q by 8.4 ps: its latest register reads 341.6 ps at SS against 350 ps (run O: 361.8 ps), not the 330 ps aim of the design review, and the registers spread from 261.4 to 341.6 ps. The tree is built and balanced on placement estimates that know no macro. The ECO round then moves or copies the tree buffers whose wires cross a macro column, judged on the routed block (R25), and takes out the global route stage's clock splits ahead of every register later than 345 ps (`flow/srg/clock_merge.tcl`). It times the changed clock nets on placement estimates until it routes again, and it judges a merged net's wire across a macro by the boxes of driver, load and macro, not by a route: a load just past a macro's corner counts as far, and a wire that must go round a row of macros whose boxes it does not overlap does not. The round's after-report reads the clock slew on its extraction at SS, over tree buffer inputs as well as sinks (20 loads over 60 ps in run Q, worst 103.4 ps, where sign-off read 47.1 ps at TT over the sinks), and it is a report only.
- The global route stage's clock split reads only register, clock gate and macro clock pins, so it never sees the slew at the inputs of tree buffers below a clock net that detours round a macro column; only the ECO round reads those, and only on core_clk's tree (`runs/clock_crossings.rst`).
- Hold passes by +0.93 ps at FF in both modes in run Q (run N: +0.363 ps). The ECO round repairs hold to 12 ps on partly estimated parasitics and then routes the whole block again, and in run N that route moved one hold slack by at least 11.6 ps, so a change that moves the route further can leave a hold miss that only another full ECO round can fix (`runs/hold_round.rst`).
- The clock tree and global route stages read `constraints/shift.sdc` on top of `constraints/func.sdc`, which keeps func's case analysis on scan_en, so their shift-mode hold repair does not time the paths from scan_en. Only the ECO round and the threshold swap read each mode with scan_en free (`read_mode_constraints` in `flow/srg/eco_route.tcl`); in runs P and Q the round found 45 shift hold endpoints under its margin (worst -12.25 ps in run P) and mended them with 3 buffers. Mending the earlier stages reruns the flow from the clock tree stage, which was not done.
- Sign-off's drc deck checks 107 of the die's 532 windows a draw. On run Q's GDS three draws (the default and seeds 1 and 2) passed and together covered 235 windows (44.2%), so the other 297 were not checked on release 1.2. On release 1.1's GDS (run N) ten draws covered 357 windows (67.1%), and release 1.0's build was checked on its default 107 only. Nothing in the flow counts the patch wires of a saved database: run H lost them unnoticed until sign-off.
- With the spare cells in, the clock split at global route read the slews of its clock pins from before the split (run L); the flow now calculates every delay before it reads them (`runs/run_l.rst`), but why the reading pin by pin stayed old only with the spares in was not found.
- The ECO round routes the whole block again after its edits, on the full route's guides, which takes about as long as the full route itself (105 minutes in run H, 137 for the stage). Its smaller routes failed: in the full route's own session (run G) the router took up the whole die and left 147 new nets without a wire (which the stage's own check now catches), and in a session of its own with only the changed nets' wires removed (run H's first attempt) it laid new wires over the kept ones. Both followed an extraction in the same session, which rewrites the wires. On run M's routed block a route of only the nets of 7 hold buffers, with the parasitics from the ECO round's extraction and no extraction before it, was tried in the repair's session and in sessions of its own (`runs/hold_round.rst`): the router found about 2,400 M1 and M2 spacing markers in wires that nothing had touched, cleared almost none of them in a pass, and stopped with DRT-1231 at pins of unchanged nets in every try. The flow has no route of changed nets alone on the routed block, so a last hold miss can be fixed only by another ECO round, and its full route moves every slack again (by at least 8.06 ps in run M, hence the round's 12 ps hold margin).
- The loop now holds the integrator alone through vertical blanking (design review R23). It pulls in from a NCO_NOMINAL error only by its integral gain, so in formats with long blanking the error it can pull in from is small (0.52% in the `vblank` formats); the plan gives the rule. Three runs (`vblank`, `lock`, `stall`) were set inside the rule, and at their old settings they fail.
- No bench run catches the mixed-shift case of R26 by itself, because the `live_writes` run drives the result to a window limit.
- The surviving-mutant test in the `axi` run relies on the source timing repeating exactly; its evidence that the condition occurs comes from a scratch probe.
- The design has 19,934 flip-flops against the 14,000 of the plan, so revision 2 synthesizes to 74,140 cells against the estimate of 50,000 (release 1.1: 19,812 and 71,570; doc/plan.rst, Size by unit).
- The word write figure comes from the reference model's stage counts. The RTL path (8 cycles for a word that waits nowhere) was measured by a probe outside the bench, because sign-off's design check refuses a bench that reaches inside the design. The bound holds with no cycle to spare.
- Revision 2's placement overflows global route over the first macro column (1,074 after two rounds, mostly on M6), as revision 2 did before its mends (923); run O's full global route cleared it only in 14 extra rounds (`runs/run_o.rst`).
- `make -n signoff` is no dry run: the recipe's line holds `$(MAKE) -k own-checks`, so make runs that whole line, the sign-off command with `--record` among it, which rewrites `runs/signoff.csv` from whatever the build holds.
- The threshold swap stage (`flow/stages/vt_swap.tcl`) mends only setup, by swapping LVT logic cells to SLVT on the ECO round's extraction; it cannot mend hold or the clock tree, and in runs O, P and Q it swapped 13 cells on one path.
- The cut runs cover ACT cuts on stream 2 and cfg-reset cuts on every stream, and no run has a second cut arrive before the groups ahead of the first have left the symbol FIFO.
- A one-beat framing slip is not taken as a cut, and a second cut before the groups ahead of the first have left the symbol FIFO drops them.
- The bench's idle check after a stop expects exactly the two groups of the skid buffer before the idle pattern, and its rule that no BE follows a stop without BS and VB-ID 0x09 applies only where a run announces the stop.
- The bench runs take 60 to 85 s together (79 s in run Q's sign-off), above the 40 s that sign-off advises, which slows its gate-level and mutant checks. Sign-off's gate-level check passed all 24 items in run Q, on the synthesized and the routed netlist.
- `scripts/check_shift_clocks.tcl` reads OpenSTA's path tags and takes the clock edge of a scan flip-flop from its cell name, so a new timer version can make it fail.
- The rate loops settle outside their guides, and the guides act only through temporary nets.
- The timing models are set to the block's own figures at the loads and transitions that the SDC sets, with single setup and hold values; they are safe for hold only when the top reads the early view for min paths, and they cover func mode at SS and FF only (doc/integration.rst, Known weaknesses).
- A W1C write meeting its status event, and a pending-table write meeting an ACT load, cannot be placed on one cycle from the pins. The bench sweeps each across the event and requires one clean boundary.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `srg` |
| `models/` | simulation models of the two macros |
| `model/` | the reference model used by the testbench |
| `tb/` | the top-level testbench, the four-state reset and scan shift benches |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the Tcl flow library, the per-block setup, floorplan, power, clock, port and ECO scripts, and the hand-off rules |
| `scripts/` | the project's own checks for what the sign-off command does not measure |
| `signoff/` | sign-off configuration, the specification's limits, the pending list |
| `doc/` | specification (`plan.rst`), interface, floorplan and budgets, design review, integration notes |
| `runs/` | the run table and records |
| `tests/cases/` | inputs that each own check must fail on |

## Tools

The flow needs the installed ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), GNU make and Tcl. Sign-off is the machine's `signoff` command, which the project needs and does not contain: only its SIGNOFF PASS signs the block off.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/srg.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, the floorplan, port-register and scan check with its failing cases, every own check on the input it must fail on, the four-state reset simulation of the synthesized netlist, the scan shift simulation through all eight chains of the placed netlist, and the shift clock check on it. The sign-off command's RTL checks run beside the flow. `.ci/run` took about 27 minutes (1,603 s) at 8 threads on a clean clone with an empty HOME, at commit 98f72c9, with no flow run beside it.

Stage targets, each saving a database under `build/srg/`: `make synth`, `floorplan`, `scan`, `global_place`, `repair`, `place`, `cts`, `global_route`, `detail_route`, `eco` (the ECO round on the saved `detail_route.odb`, which saves `eco.odb`), `vt_swap` (the threshold swap on the ECO round's extraction, which saves `vt_swap.odb`), `finish` and `gds`. `make signoff` builds everything to the GDS and runs the sign-off command and the own checks (`make own-checks`). `make handoff` builds the hand-off views (GDS, netlists, LEF abstract, Liberty at SS and FF, SPEF, SDC by mode) from the routed database into `build/srg/handoff/`. `make synth-units` counts cells and flip-flops by unit, `make STREAM_SYMBOLS=8 synth` builds another width in its own folder, and `make images` and `make routed-image` redraw the pictures. The flow runs at 12 threads and seed 1 unless THREADS or SEED is given; release 1.1 was built at 8. A stage reruns when the content of its inputs changes, not their dates. Point `build/` at a folder under `/var/cache` before the first run.
