# SRG stream regenerator

The SRG block is the DisplayPort MST-to-SST stream regenerator of a docking hub chip. It takes the multi-stream payload that the upstream link layer has decoded, splits it into four streams by time slot, and sends each one out again as a single-stream link on its own downstream port, with a pixel clock recovered by a rate loop per stream. The block is closed as one flat level, `srg`, on ASAP7 with the metal stack cut to M7, at 1.0 GHz, with 12 SRAM macros.

![Placed srg block](doc/images/srg_placed.png)

The picture is the placed block from `make place` of run D, drawn by `flow/picture.py` and coloured by unit (streams 0 to 3 from north to south, the demultiplexer on the west edge, the registers under the north pins). The dark rectangles are the 12 macros, upright in two groups: streams 0 and 1 hang theirs from the north edge, streams 2 and 3 stand theirs on the south edge, and each stream's line buffer fills the channel between its two banks.

## Status

The block is not signed off, but it has been taken through the whole flow and a whole sign-off run (runs/signoff_first.rst). The macros now stand upright, as a FinFET die needs, and every pin of theirs lies on its routing tracks (runs/upright_floorplan.rst). Run D, on the RTL at commit cf62ed1, routed with no global overflow, and its detailed route, stopped after five passes, left three markers at one spot. Setup is met in both modes at both corners, hold misses by at most 3 ps on eight endpoints, and sign-off's drc and lvs pass. What stays open is listed, with its figure, in `signoff/pending`.

![Routed srg block](doc/images/srg_routed.png)

The routed block of run D from its GDS (`make routed-image`), with M4 orange, M5 purple, M6 red and M7 brown. M6 carries the east-west crossings over the macro groups, and the M7 supply straps run the full height.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Upstream throughput | 1.0 beat per cycle | 1.0 | bench `test=workload` |
| Core clock | 1.0 GHz, setup at SS with 5% OCV and 30 ps uncertainty | WNS +23 ps at SS, extracted, both modes | run D, sign-off slack |
| Hold at SS and FF | no violation | -2.9 ps, 2 endpoints at SS and 6 at FF | run D, sign-off slack |
| Insertion delay | core at most 350 ps, cfg at most 420 ps | core latest 340.2 ps, cfg latest 304.3 ps, means 5.8 ps apart | run D, `make check-clock-tree` |
| Port budgets | upstream in 400 ps, downstream out 500 ps, AXI 1.1 ns | constrained and met; sdc, constrained and exceptions pass | run D, sign-off |
| Clock slew | 60 ps at every clock pin | 171.5 ps worst, 50 of 21,671 pins over at TT | run D, sign-off clocks |
| Vt mix | SLVT at most 25% of cells | 5.4% | run D, `make check-vt-mix` |
| Utilization | 50% on a 3:2 rectangle | 49.9% at the floorplan, 53.5% with tree and repair buffers, die 279.29 x 186.30 um | run D, `scripts/check_floorplan.py` |
| Static IR | at most 3% per rail | 0.61% on VDD (4.28 mV) and on VSS (4.25 mV), at 54.1 mW on the workload | run D, sign-off power and ir |
| Layers | M1 to M7 only | no shape on V7, M8, V8, M9 or V9 in the GDS | run D, `make check-layers` |
| DRC, LVS | no class of error beyond a stock block's | drc and lvs pass | run D, sign-off |
| Cells | about 50,000 (estimate) | 79,934 synthesized, 90,003 placed and routed | run D |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off mutants |

The RTL was frozen at commit c88e331 and changed after it only for the review cases and failing tests that doc/plan.rst lists (RTL freeze). The die is fixed at 279.288 x 186.300 um. The run records are in `runs/`, and sign-off's figures of the whole run are in `runs/signoff.csv`, which `signoff run --record` writes.

## Known weaknesses

- The loop holds the whole NCO increment through vertical blanking, including the proportional term of the last active line. With a large KP_SHIFT and bursty sources the bench run `vblank_burst` swings the rate by up to 2.7 % from frame to frame and twice reaches line 0 before its first word, so the stream restarts. The run fails, is kept outside the default list, and the choice between holding only the integrator and bounding KP_SHIFT is open in doc/plan.rst.
- The increment window's limits are reached only by the directed gain step at the end of the `mvid` run, which sets the gains and setpoint for single line samples, and no run writes SN_NCO while a stream runs. The bench sees the transfer-unit format at the ports but cannot see the paces, so it does not check that a unit carries exactly the groups released by its start.
- Synthesis merges the four identical `dnN_valid` registers into one, in stream 1's reframer, which then drives all four downstream ports along the east edge.
- The design has 21,671 flip-flops against the 14,000 of the plan, so the synthesized block has 79,934 cells against the estimate of 50,000.
- The rate loops, the registers block and part of each line buffer settle outside their guides (doc/floorplan.rst gives the shares). The guides act only through temporary nets.
- A W1C write meeting its status event, and a pending-table write meeting an ACT load, cannot be placed on one cycle from the pins. The bench sweeps each across the event and requires one clean boundary.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `srg` |
| `models/` | simulation models of the two macros |
| `model/` | the reference model used by the testbench |
| `tb/` | the top-level testbench, the four-state reset and scan shift benches |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the Tcl flow library and the per-block setup, floorplan, power and clock scripts |
| `scripts/` | the project's own checks for what the sign-off command does not measure |
| `signoff/` | sign-off configuration, the specification's limits, the pending list |
| `doc/` | specification (`plan.rst`), interface, floorplan and budgets, design review |
| `runs/` | the run table and records |
| `tests/cases/` | inputs that each own check must fail on |

## Tools

The flow needs the installed ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), GNU make and Tcl. Sign-off is the machine's `signoff` command, which the project needs and does not contain: only its SIGNOFF PASS signs the block off.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/srg.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check with its failing case, every own check on the input it must fail on, the four-state reset simulation of the synthesized netlist, and the scan shift simulation through all eight chains of the placed netlist. It takes about 20 minutes at 8 threads.

Stage targets, each saving a database under `build/srg/`: `make synth`, `floorplan`, `scan`, `global_place`, `repair`, `place`, `cts`, `global_route`, `detail_route`, `finish` and `gds`. `make signoff` builds everything to the GDS and runs the sign-off command and the own checks (`make own-checks`). `make STREAM_SYMBOLS=12 synth` builds a trial width in its own folder, and `make images` redraws the picture above. A stage reruns when the content of its inputs changes, not their dates. Point `build/` at a folder under `/var/cache` before the first run.
