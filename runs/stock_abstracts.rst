The kit's own SRAM abstracts
============================

Up to release 1.0 the flow and sign-off read run-time copies of both macro LEFs in which the first VSS rail on M4 started 72 nm later than in the kit's files (``RECT 0.120 0.000 ...`` against ``RECT 0.048 0.000 ...``). The copies were made for the pin access failure of the turned (R90) macros (``global_route_pin_access.rst``). Since the macros stand upright, every check of the block read a macro that differs from the one that will be built. A top that merges the real macro would find the block's wire on ``rd_out[0]`` (``rdata_out[0]``) beside the full-length rail, which no check of the block had seen.

In the kit's abstracts the rail ``RECT 0.048 0.000 16.672 0.096`` (M4, VSS, 96 nm wide) starts 24 nm east of the pin ``RECT 0.000 0.048 0.024 0.072`` (M4). Upright, M4 runs east to west, so the router reaches the pin with a planar M4 wire from the macro's pin edge. The wire's end faces the rail's end across 24 nm over the pin's own 24 nm height, and does not run beside it.

Attempt 1: the stock abstracts as shipped
-----------------------------------------

Two probes on release 1.0's build (run K, commit 799a9d5) came first, each in a scratch session that read the technology LEF, the cell LEFs and the kit's two macro LEFs, then run K's DEF.

- Pin access on run K's placement (``place.def``), with the flow's layer settings. Every macro pin has an access point, all of them planar:

  ::

     #macroGenAp            = 744
     #macroValidPlanarAp    = 744
     #macroValidViaAp       = 0
     #macroNoAp             = 0

- The router's checker (``drt::check_drc``) on run K's routed DEF (``final.def``) in a 3 um box around each of the twelve pins (``rd_out[0]`` of the eight banks, ``rdata_out[0]`` of the four packet buffers). It found no marker with the stock abstracts, and none with the copies.

So the copies were no longer needed. The flow now reads ``$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef`` and ``fakeregfile_128x64.lef`` (``flow/srg/setup.tcl``), the GDS stream reads the same files (``flow/stages/gds.sh``), and sign-off's ``[[macro]]`` tables name them. The kit step no longer writes macro copies.

Run L (``run_l.rst``, commit a0d777d) was the first full run on the stock abstracts, from an empty build folder. Its global route stage's pin access gave every macro pin an access point (``#macroNoAp = 0``), its detailed route ended with 0 violations, and so did the ECO round's route of the whole block. Sign-off's macros, routing and lvs checks passed, and its drc check passed on the command's default draw of 107 windows. Run L failed sign-off on slack and electrical for reasons of its clock tree, not of the macros. No second attempt (an access direction, a blockage or a scripted route) was needed, and none was made. Run M, the closing run, reads the same abstracts (``run_m.rst``).
