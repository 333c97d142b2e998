Upright macros and the first global route
=========================================

The earlier floorplan turned every macro by 90 degrees (R90 and mirrored R90) so that its long edge lay along a stream's stripe. A FinFET die has one fin and gate direction, so only R0, R180, MX and MY are allowed, and the turned macros also left every signal pin 12 nm off its routing track, which stopped global route at pin access (``global_route_pin_access.rst``). The floorplan now stands every macro upright, as the kit draws it.

Streams 0 and 1 hang their macros from the north edge of the core and streams 2 and 3 stand theirs on the south edge. In each group a stream's bank 0 (MY, pins east) and bank 1 (R0, pins west) face each other across a channel that holds the line-buffer logic, and the packet buffers (MY) stand at the east end with their pins toward the reframers. Each macro is moved by at most 48 nm so that ``rd_out[0]`` (``rdata_out[0]``) sits on an M5 track in x and an M4 track in y, and every other pin then lies on tracks too. The macro rails now run east to west on M4, so the macro grid is an ordinary set of M5 straps across them.

Pin access
----------

A ``pin_access`` run on the first upright global placement (frozen RTL at c88e331) and then the global route stage on its clock tree (run A) found an access point for every macro pin. The DRT-0073 errors of the turned floorplan are gone. The warnings that remain (DRT-0087) name standard cells of the unlegalized placement.

Congestion
----------

With 16 um channels and the guides spread over whole stripes, global route on that clock tree did not converge (run A, frozen RTL):

::

   [INFO GRT-0096] Final congestion report:
   M4              1047841        279835           26.71%             1 /  0 / 14
   M6               692398        179330           25.90%             1 /  0 / 63
   Total           5651430       1452753           25.71%             3 /  0 / 80
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow, 1,479 after the first rounds, lay almost all on M6 at x = 180 to 200 um, over the east bank and the packet buffers of each group. Over a macro M6 is the only layer that runs east to west, and the macro grid took a quarter of it (straps every 2.7 um). The units also settled away from their macros: the rate loops near the registers block in the west, and a third of each line buffer east of its group, so the two banks' read data (2 x 128 bits) and the packet writes crossed the group.

Three changes went into the next floorplan, each from that reading. The channels are 24 um wide. The guides now give the unpacker the part of its stripe west of the group, the loop and the reframer the part east of it, and the line buffer its channel. The macro grid keeps the core's M6 pitch of 5.4 um. With these a short global route (two rounds) on the same netlist fell from 1,479 to 502 overflows. The global route stage then keeps a fifth of M5 to M7 in reserve instead of 0.35 (run C).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Channel
     - Macro M6 pitch
     - M5 to M7 reserve
     - Overflow
   * - A, global route stage
     - c88e331
     - 16 um
     - 2.7 um
     - 0.35
     - 80 after 50 rounds (1,479 after two), stopped
   * - trial, two rounds
     - c88e331
     - 24 um
     - 5.4 um
     - 0.35
     - 502
   * - C, global route stage
     - 0570299
     - 24 um
     - 5.4 um
     - 0.20
     - 0

Run C is the RTL after the changes of design review rows R16, R18 and R20 (commit 0570299, 79,873 cells at synthesis), with clock trees on SLVT buffers and gates.

Port budgets after the tree
---------------------------

The first global route of run C showed every output port more than 200 ps short (``dn3_valid`` -239 ps). The global route, detailed route and finish stages read the SDC without marking the tree as built, so ``at_mean_arrival`` gave no reference pin and the ports were timed against an ideal capture clock while the launch clock was propagated. Those stages now set ``::clock_tree_built`` before they read the constraints. The same report shows that synthesis merged the four identical ``dn_valid`` registers of the streams into one (``g_stream[1].u_reframer.u_skid.dn_valid``), which drives all four ports along the east edge. That is listed as a weakness and left for the next synthesis. After the fix the global route of run C met setup within 0.35 ps and hold with 0.9 ps to spare, with no overflow:

::

   Total          6447523       1340460           20.79%             0 /  0 /  0
   flow: global_route: 88955 cells, 15402 um2, SLVT 5.5%
   wns max -0.35
   worst slack min 0.90

Detailed route crash
--------------------

Run C's detailed route then stopped in track assignment, about ten minutes in:

::

   [INFO DRT-0181] Start track assignment.
   Signal 11 received
    3# drt::FlexTAWorker::initFixedObjs() in /usr/local/bin/openroad.bin

It failed the same way when repeated on the same database, and again with the Pad layer's tracks and every clock net's non-default rule removed in the database first. The same global route written out as DEF and guides and read back with a technology LEF that also lacks V9 and Pad passed track assignment and went on to route. The kit's LEF has V9 and Pad above M9, and with V7 to M9 removed they stood straight on M7. The flow now removes V9 and Pad too, ``scripts/check_layers.py`` and ``scripts/check_floorplan.py`` require all six layers gone, and every stage ran again from the technology (run D).

Clock tree
----------

On SLVT buffers and clock gates the latest core_clk register of run C arrived at 398.8 ps with derates (383 ps without them, against the specification's 350 ps), mean 323.9 ps. Most of the lateness sat behind delay buffers that the tree builder put above whole branches, five of them in a row at the root of the register tree. A trial on run C's tree removed nine of them, one at a time, each above the most registers later than 345 ps and only while no sink below it fell more than 45 ps before the mean. The latest register came to 345.1 ps without derates and the mean to 310.8 ps, at a setup WNS of -7.4 ps and a hold WNS of -21.5 ps before repair. The clock stage now does this before its repair (run D).

Run D
-----

Run D is every stage again from the technology, with V9 and Pad removed, the clock stage's trim of late branches, and the RTL at cf62ed1 (79,934 cells at synthesis, 21,671 flip-flops, 454 clock gates). This tree came out with its latest core_clk register at 348.2 ps without derates before any trim, so the trim removed nothing, and cfg_clk's mean arrival sits 3 ps from core_clk's after four root buffers:

::

   clock: 0 delay buffers above late branches removed, latest sink 348.2 ps without derates
   clock: mean insertion core_clk 281.7 ps, cfg_clk 207.3 ps
   clock: cfg_clk 284.7 ps after 4 root buffers

Global route had no overflow and met setup (WNS +0.36 ps at SS). Hold repair left -14.4 ps at FF, on line-buffer bank input registers whose gated clock branch arrives some 100 ps after the unpacker registers that feed them:

::

   Total          6447392       1338344           20.76%             0 /  0 /  0
   flow: global_route: 90003 cells, 15473 um2, SLVT 5.4%
   worst slack max 0.36
   worst slack min -14.42

The detailed router, stopped after five passes, ended with three violations, all at one spot where an M3 wire of ``net10156`` ends beside a VSS shape at x = 22.94 um, y = 155.00 um (``build/srg/detail_route.drc``):

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations
     - 40,144
     - 7,115
     - 5,423
     - 10
     - 3

The counts were read from the stage's log while it ran. A later ``make gds`` restarted the stage by mistake, because the five-pass limit had been committed after make had hashed the stage's script, and the restart overwrote the log before it was stopped. The database and the marker file are the run's own. The finish stage first stopped because it offered LVT fillers only (DPL-0050, no fillers for SLVTN) and now offers both.
