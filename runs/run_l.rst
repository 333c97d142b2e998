Run L: the first full run with the kit's macro abstracts and the spare cells
============================================================================

Run L is ``make signoff`` on a clean clone at commit a0d777d, in a build folder that was empty when it began, on this machine, at 8 threads and seed 1, with the locked limits beside the clone. RTL dc1d3c8 (STREAM_SYMBOLS = 4, die 271.674 x 181.440 um). Against run K (release 1.0) the flow reads the kit's two macro LEFs as shipped (``stock_abstracts.rst``) and places 76 spare clusters at global placement (``doc/floorplan.rst``, Spare cells). It ran from 11:56 to 14:47 UTC. The clone and its build folder were lost with the machine after the run, so the figures below are those that its log printed and that were noted from it then; its reports, ``runs/signoff.csv`` and the databases were not kept, and its power figure is not known.

Verdict:

::

   SIGNOFF FAIL srg (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock item passed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Figures (``flow:`` lines)
   * - synthesis to detailed placement
     -
     - 71,570 cells after synthesis; 22 port registers moved and 76 spare clusters, 836 cells, 109.7 um2 at global placement; 69,530 cells, 12,326 um2 placed
   * - clock tree
     - 376
     - 80,396 cells, 13,975 um2, SLVT 5.8%, no setup miss
   * - global route
     - 1,998
     - 23 clock nets over 50 ps, 17 split, then 34 and 28 split (run K: 24 and 18, then 7 and 1); 84,237 cells, 14,295 um2, setup TNS -55.13 ps
   * - detailed route
     - 2,211
     - 0 violations
   * - ECO round
     - 2,875
     - before: 37 hold endpoints in func and 37 in shift, 26 slew pins, latest core sink 406.1 ps (run K: 374.4); no port register moved, 10 macro clock gates moved; cfg_clk mean 291.3 ps, core_clk mean 286.0 ps; 18 clock crossings (8 buffers moved, 10 copied); 1,497 cells new, resized or moved, 2,937 nets changed, all 81,576 signal wires removed; 0 violations; after: 1 hold endpoint in each mode, 4 slew pins, latest core sink 374.8 ps, setup TNS -22.06 ps
   * - fill and final database
     - 177
     -

Sign-off
--------

- slack: setup in func at SS -22.06 ps at one endpoint, ``g_stream[1].u_reframer.u_serializer.step[0]`` to ``stage[26]``; hold in func and in shift at FF -1.527 ps at one endpoint, ``u_regs.write_data[10]`` to a bit of ``u_regs.g_pending[0]``.
- electrical: slew in func and shift at SS over the 0.32 ns limit at 4 pins, worst ``_087896_/A`` at 0.3498 ns.
- drc, routing, lvs, macros, ir, power, gatesim, equiv, crossings, structure and the others passed. The drc deck ran on the command's default draw of 107 windows.

Own checks: check_layers passed (1,358 shapes on M7), check_vt_mix passed (SLVT 5.5% of 85,491 standard cells), check_reset_x passed, check_floorplan passed (76 clusters, 836 cells, 109.7 um2; 16, 20, 25 and 15 clusters in the stripes from stream 0's; every sampled row point within 21.0 um of a cluster). check_clock_tree failed: core_clk's latest register at 374.8 ps against 350 ps, cfg_clk's at 384.7 ps, the means 1.0 ps apart; it listed the 152 spare flip-flops as sinks without a propagated clock, which they are by design.

Against run K
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run K (release 1.0)
     - Run L
   * - ECO round, before: hold endpoints func / shift, slew pins
     - 40 / 39, 59
     - 37 / 37, 26
   * - ECO round, after
     - 0 / 0, 0
     - 1 / 1, 4
   * - Setup WNS at SS (sign-off)
     - +19.9 ps
     - -22.06 ps
   * - Hold WNS at FF (sign-off)
     - +0.61 ps
     - -1.527 ps
   * - core_clk latest register, before / after the ECO round
     - 374.4 / 347.6 ps
     - 406.1 / 374.8 ps
   * - Standard cells at check_vt_mix
     - 84,532
     - 85,491
   * - Cell area after global route
     - 14,167 um2
     - 14,295 um2
   * - Power
     - 53.675 mW
     - not kept

The cause: the spares and the split at global route
---------------------------------------------------

The global route stage splits each clock net that its parasitics find over 50 ps at SS, twice at most, and routes the changed nets again incrementally. In run K the second round found 7 nets and the third 1; in run L the split found 34 and then 28, and the tree reached the ECO round 32 ps later than run K's. Probes on run L's tree-stage database, at 4 threads, repeated the stage's split alone:

- With the spares: 23 nets over 50 ps and 17 split, then 34 over. The nets that had been split kept the very slews that they had before the split (132.8, 140.7 and 149.8 ps, say), as if nothing had changed on them.
- With the spare cells and their tie nets deleted first: 23 and 17, then 8 and 2, then 7, as in run K.
- With dont_touch cleared on the spare tie nets, or on those nets and the spare cells: 34 and then 53 over, as with the spares as placed.
- The split buffers stood within a few um of the same places in each case.

A third set of probes, on the same tree-stage database rebuilt from a0d777d on this machine (its slews before the split matched run L's to the tenth of a picosecond), ran the stage's own script to the end of its split loop at 4 threads and counted the clock pins over 50 ps after each round:

.. list-table::
   :header-rows: 1

   * - After the split, before the count
     - Round 0: pins over 50 ps
     - Round 1: nets over 50 ps, split
   * - nothing (the stage as in run L)
     - 116
     - 34, 28
   * - the stage without its timing summary before the loop, or without the congestion report, or with the router's verbose report
     - 116
     - 34, 28
   * - ``sta::delays_invalid``
     - 116
     - 34, 28
   * - ``estimate_parasitics -placement`` and then ``-global_routing`` again (every net estimated anew)
     - 116
     - 34, 28
   * - ``est::estimate_parasitic_net`` on every net of a split buffer
     - 116
     - 34, 28
   * - the slew read at every pin of each split buffer's two nets
     - 7
     - 7, 1
   * - ``sta::find_delays`` (a full delay calculation)
     - 7
     - 7, 1
   * - ``sta::find_timing``
     - 7
     - 7, 1

The incremental route rerouted 137 nets after the first split in every case, to the same wire length (911,009 um), so the routes and the parasitics were new. What stayed old were the slews that the split's own reading took pin by pin at the clock pins: 116 pins read over 50 ps before the first split and the same 116 after it, the far loads among them although they now hung on new nets with 10 to 50 ps of slew. Read at the split nets' pins first, or after a full delay calculation, the same pins gave 7. Why the reading pin by pin stayed old with the spares in the block and not without them was not found. The flow now calculates every delay before it reads the clock pins (``clock_pin_slews`` in ``flow/srg/clock_split.tcl``), for the global route stage and for the ECO round's split alike. The ECO round also repairs setup now, before hold, and counts setup endpoints in its before and after lines (``flow/srg/eco.tcl``): run L's round left the one path above 22.06 ps short, with no setup repair after the global route stage's. Run M is the closing run with both changes (``run_m.rst``).

On global-route parasitics of run L's tree, 1,974 of 18,796 core registers read over 350 ps, the latest at 418.1 ps (``g_stream[2].u_unpacker.u_packer.excess[0]`` and ``g_stream[3].u_unpacker.flush`` on ``clknet_leaf_25_core_clk_regs``, whose far loads lie 38 um from its buffer over a 208 um guide), against 335.9 ps on the placement estimates.
