# SRG stream regenerator

The SRG block is the DisplayPort MST-to-SST stream regenerator of a docking hub chip. It takes the multi-stream payload that the upstream link layer has decoded, splits it into four streams by time slot, and sends each one out again as a single-stream link on its own downstream port, with a pixel clock recovered by a rate loop per stream. The block is closed as one flat level, `srg`, on ASAP7 with the metal stack cut to M7, at 1.0 GHz, with 12 SRAM macros and a stream path of 4 symbols a cycle.

![Routed srg block](doc/images/srg_routed.png)

The routed block of run F (W = 4, RTL dc1d3c8) from its GDS (`flow/picture_routed.py`), filled without the ECO round. Streams 0 and 1 hang their macros from the north edge, streams 2 and 3 stand theirs on the south edge, each stream's line buffer fills the channel between its two banks, the unpackers lie west of the macros and the reframers east, beside the downstream ports. M6 (red) carries the east-west crossings over the macro groups, and the M7 supply straps run the full height.

## Status

**The block is not signed off.** Run G (`runs/run_g.rst`) took the W = 4 design of the second freeze through the whole flow with its ECO round: global route split the slow clock nets that its parasitics found, detailed route ended with no violation after six passes, and the ECO round routed its 722 changed nets again with no violation counted by the router. `make signoff` then ran the sign-off command on that block, and the session ended before the command had judged every check, so there is no verdict line and `runs/signoff.csv` still holds run D's figures. What it reported: lvs and parasitics fail, because the ECO route left 148 nets open (outputs of the round's own hold buffers, short of their loads' pins), which the router's violation count does not show; hold misses 32 endpoints in each mode, worst -16.3 ps at FF, where the round's own clock split made one macro's clock 12 ps later after its hold repair had timed the split without wires; slew misses 8 pins at SS. Hold and slew are in `signoff/pending`; the opens are a fault of the flow's ECO route and are not. drc fails on the 107 windows drawn (22,661 V1 enclosure markers on M2, 21 corner spacings, 12 shapes missing from the GDS), where run F's block before its ECO passed; the cause was not looked into. Size, design, placement, structure, grid, bench, coverage, crossings, equivalence, corners, macros, power, clocks (all 16 items, so the clocks row has gone), sdc, constrained, exceptions, gate-level simulation, static drop and mutants passed; routing, rtl, goals and record had not reported.

The core tree's latest register is the open target that sign-off does not measure: `scripts/check_clock_tree.tcl` holds it to 350 ps, and run G's routed block reads 373.8 ps on the ECO round's extraction (run F: 393.7 ps), after three attempts (design review R25).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Upstream throughput | 1.0 beat per cycle | 1.0, with all four streams loaded (16, 16, 16, 15 slots) | bench `test=workload`, RTL dc1d3c8 |
| Core clock | 1.0 GHz, setup at SS with 5% OCV and 30 ps uncertainty | met, +3.1 ps at SS, on the routed block before the ECO | run F, sign-off measurement run |
| Hold at SS and FF | no violation | 32 endpoints in each mode, worst -16.3 ps at FF, after the ECO round and its route, on the round's extraction (40 before it) | run G, ECO round |
| Insertion delay | core at most 350 ps, cfg at most 420 ps | core latest 373.8 ps after the ECO round, on its extraction (run F: 393.7); cfg_clk's mean 3.7 ps from core_clk's (plan: within 30) | run G, ECO round |
| Slew | 0.32 ns at every pin | 8 pins over at SS after the ECO round, on its extraction (59 before it); 1 at TT | run G, ECO round and a probe of its database |
| Clock slew | 60 ps at every clock pin at TT | met: sign-off's clocks check passes all 16 items; a probe read the worst register clock pin at 46.8 ps (run F: 20 over, worst 137.7 ps) | run G, `make signoff` (unfinished) and a probe of the ECO database |
| Vt mix | SLVT at most 25% of cells | 5.6% of 83,032 cells | run F, routed before the ECO, `scripts/check_vt_mix.tcl` |
| Utilization | 50% on a 3:2 rectangle | 49.9% at the floorplan, die 271.674 x 181.440 um (49,292 um2, goal at most 52,032) | run E floorplan, unchanged in run F |
| Port budgets | upstream in 400 ps, downstream out 500 ps, AXI 1.1 ns | constrained; sign-off's sdc check passes on the routed block | run F, sign-off measurement run |
| Static IR | at most 3% per rail | VDD 1.23% (8.59 mV), VSS 1.11% (7.80 mV), fed over all M7 straps, at 54.2 mW | run F, sign-off measurement run |
| Layers | M1 to M7 only | no shape on V7, M8, V8, M9 or V9 in the GDS (1,436 shapes on M7) | run F, `scripts/check_layers.py` |
| DRC, LVS | the kit's decks | LVS fails after the ECO round: 148 nets open and 12 database shapes missing from the GDS (the kit has no LVS deck; the command traces metal to the cells' pins); DRC fails on the 107 windows drawn (22,661 V1.M2.EN.2, 18 corner spacings on M2 and M3, 3 on V1). Before the ECO (run F) LVS passed and DRC passed on 107 of 532 windows | run G, `make signoff` (unfinished); run F, sign-off measurement run |
| Cells | about 50,000 (estimate) | 71,570 synthesized at W = 4, 83,218 after global route | run G |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | sign-off coverage, `make ci` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off mutants, `make ci` |

The RTL was frozen a second time at commit dc1d3c8 (doc/plan.rst, RTL freeze), at W = 4, and the die was fixed from that netlist at 271.674 x 181.440 um. The run records are in `runs/` (run G: `runs/run_g.rst`, run F: `runs/run_f.rst`, run E: `runs/run_e.rst`). `runs/signoff.csv` still holds run D's sign-off figures (W = 8), which `signoff run --record` wrote; `make signoff` now records each whole run there. The hand-off views and what the top level needs are in `doc/integration.rst`; no view of a routed block has been built yet.

## Known weaknesses

- The core tree's routed insertion is over its limit: run G's routed block reads the latest register at 373.8 ps against 350 ps, where the tree stage's placement estimates read 332.7 ps. The tree is built and balanced on those estimates; global route now splits the clock nets that come out slow, but the whole tree still reads later routed (design review R25, open).
- The ECO round's own clock split made its hold repair miss: it split an upper core_clk net, which took one line-buffer macro's clock 12.1 ps later once routed, and the hold repair that followed timed the split's new nets without wires (the timer's `EST-0027`). Hold reads -16.3 ps at FF after the round (32 endpoints in each mode; -5.0 ps on that path before it), and 8 slew misses are left at SS. Placement estimates for the changed nets and a split only over 60 ps at SS are in the flow since commit ac5c693, and have not yet run through a routed ECO.
- The ECO round's route leaves nets open: 148 outputs of its hold buffers do not reach their loads in run G, with no violation counted by the router and none seen by the flow's own checks; sign-off's lvs and parasitics checks found them. The wires of the nets that the round changes are not removed before its route, and the flow has no connectivity check after it.
- The ECO round routes the whole block again after its edits, on the full route's guides, which takes about as long as the full route itself. The router served no smaller route: in the full route's own session (run G) it took up the whole die and left V1 enclosure markers on M2 and nets open, and in a session of its own with only the changed nets' wires removed (run H's first attempt) it laid new wires over the kept ones.
- The loop now holds the integrator alone through vertical blanking (design review R23). It pulls in from a NCO_NOMINAL error only by its integral gain, so in formats with long blanking the error it can pull in from is small (0.52% in the `vblank` formats); the plan gives the rule. Three runs (`vblank`, `lock`, `stall`) were set inside the rule, and at their old settings they fail.
- No bench run catches the mixed-shift case of R26 by itself, because the `live_writes` run drives the result to a window limit.
- The surviving-mutant test in the `axi` run relies on the source timing repeating exactly; its evidence that the condition occurs comes from a scratch probe.
- The design has 19,812 flip-flops against the 14,000 of the plan, so the synthesized block has 71,570 cells against the estimate of 50,000 (doc/plan.rst, Size by unit).
- The rate loops settle outside their guides, and the guides act only through temporary nets.
- The timing models give one delay table per arc, so a top that checks hold against them alone is optimistic (doc/integration.rst).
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

It runs `signoff run signoff/srg.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, the floorplan, port-register and scan check with its failing cases, every own check on the input it must fail on, the four-state reset simulation of the synthesized netlist, and the scan shift simulation through all eight chains of the placed netlist. It took 19.5 minutes at 8 threads on a clean clone.

Stage targets, each saving a database under `build/srg/`: `make synth`, `floorplan`, `scan`, `global_place`, `repair`, `place`, `cts`, `global_route`, `detail_route`, `eco` (the ECO round on the saved `detail_route.odb`, which saves `eco.odb`), `finish` and `gds`. `make signoff` builds everything to the GDS and runs the sign-off command and the own checks (`make own-checks`). `make handoff` builds the hand-off views (GDS, netlists, LEF abstract, Liberty at SS and FF, SPEF, SDC by mode) from the routed database into `build/srg/handoff/`. `make synth-units` counts cells and flip-flops by unit, `make STREAM_SYMBOLS=8 synth` builds another width in its own folder, and `make images` and `make routed-image` redraw the pictures. A stage reruns when the content of its inputs changes, not their dates. Point `build/` at a folder under `/var/cache` before the first run.
