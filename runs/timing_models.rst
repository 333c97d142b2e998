Timing models set to the block's own figures
============================================

The hand-off timing models were optimistic. The read-back of release 1.0 compared 27 ports and found every compared input letting data arrive earlier for hold than the block allows (up to 24.4 ps at SS), and every output's earliest clock-to-output 29 to 56 ps later than the block's. A top that checks hold against those models sees slack that the block does not have. Every figure below comes from ``make handoff`` on release 1.0's routed block (run K, commit 799a9d5), with the hand-off scripts of commit 89c8f76. No stage of the flow ran. The block's figures took about 130 s a corner in ``openroad`` at 8 threads, the writer about 60 s, and the step that sets the views and the read-back a few seconds each in ``sta``.

Cause
-----

``write_timing_model`` times the block with the SDC's derates set aside, so its setup and hold arcs miss the 5% early and late derates on cells and nets. We checked this on the block itself. With ``unset_timing_derate`` the block's earliest hold arrival at ``dn0_ready`` (fall, SS) moves from 148.26 to 126.73 ps, against 124.96 ps from the written model, and its latest setup arrival from 842.40 to 870.49 ps, against 868.72 ps. What remains is the writer's driver and load at the pin, which differ from the routed net by a few picoseconds.

Each clock-to-output arc of the written model has one delay table, filled from the latest path. The timer takes that table for the earliest delay too. At ``dn3_valid`` (SS) the block's earliest clock-to-output is 406.40 ps with derates and 427.79 ps without, and the written model gives 462.14 ps for both the earliest and the latest.

Comparing every port showed a third fault that the sample of 27 had missed. The reset pins are bounded by ``set_max_delay -ignore_clock_latency``, and the writer turns that bound into a setup arc against the clock pin. The arc credits the synchronizer flop's clock insertion, which the bound does not allow, so the written model lets ``core_rst_n`` arrive 243.0 ps later than the block at SS (1182.87 against 939.85 ps) and 172.8 ps later at FF.

Fix
---

The writer's model is kept as it is in ``build/srg/handoff/model/srg_CORNER_written.lib``. ``flow/stages/handoff_ports.tcl`` now takes the block's own figures at every port but the two clocks (423 ports) for a rising and a falling transition at the pin, with the SDC's derates, on the flat routed netlist and its SPEF. A second step of ``flow/stages/handoff_liberty.tcl`` reads the written model into a top in ``sta``, times it at the same ports in the same way, and moves each arc onto the block's figure:

* a setup or hold constraint by the difference between model and block;
* a clock-to-output table so that it gives the block's figure at the load that the SDC sets, with its slope on load scaled by the block's cell derate (1.05 for the late view, 0.95 for the early view).

The late view (``srg_CORNER.lib``) takes the latest clock-to-output and the early view (``srg_CORNER_early.lib``) the earliest. Both hold the same setup and hold constraints, so either view can serve a setup or a hold check.

``make handoff-compare`` now reads the two views as a top would (``read_liberty -max`` and ``-min``), compares every port and transition at SS and FF, and fails when a model figure is better than the block's by more than 0.01 ps. The views are set to the block's figures, so the only difference left is rounding (Liberty values to 1e-5 ps, and the timer's single-precision times). A missing file, a port set that differs between block and top, a block path with no model arc, or no figure compared at all also fails it. ``make check-models-case`` edits the SS views so that the hold constraint of ``dn2_ready`` (data rising) is 5 ps lower and runs the read-back on them through ``tests/cases/expect_fail.sh``.

Results
-------

From ``build/srg/logs/handoff_model_ss.log`` and ``handoff_model_ff.log``:

::

   flow: handoff: srg_ss.lib (1216 tables) and srg_ss_early.lib (1216 tables) at the block's figures over 423 ports
   flow: handoff: written model less block at ss, largest: latest arrival +243.0, earliest arrival -28.3, clock to output max -13.7, min +82.1 ps
   flow: handoff: written model less block at ff, largest: latest arrival +172.8, earliest arrival -17.8, clock to output max -10.1, min +47.9 ps

From ``build/srg/handoff/compare/compare_ss.txt`` (the four figure lines) and ``compare_ff.txt``:

::

   423 ports, 1604 figures compared, 88 with no path in block or model, 0 in the model only
   setup, latest arrival    model better by at most 0.0002 ps (s_axi_wdata[7], fall)
   hold, earliest arrival   model better by at most 0.0000 ps (up_data[4], fall)
   clock to output, max     model better by at most 0.0001 ps (scan_out[1], rise)
   clock to output, min     model better by at most 0.0001 ps (dn3_data[5], fall)
   PASS handoff_compare: no model figure better than the block's by more than 0.01 ps at ss
   PASS handoff_compare: no model figure better than the block's by more than 0.01 ps at ff

The largest amount by which a model is better than the block, over every port and both transitions. The written model was read back with the same script, as both its late and early view.

.. list-table::
   :header-rows: 1

   * - Figure
     - Written model, SS
     - Written model, FF
     - New views, SS
     - New views, FF
   * - Setup (latest arrival), reset pins
     - 243.0 ps
     - 172.8 ps
     - 0.0002 ps
     - 0.0002 ps
   * - Setup (latest arrival), other inputs
     - 26.3 ps
     - 17.0 ps
     -
     -
   * - Hold (earliest arrival)
     - 28.3 ps
     - 17.8 ps
     - 0.0000 ps
     - 0.0000 ps
   * - Clock to output, max
     - 13.7 ps
     - 10.1 ps
     - 0.0001 ps
     - 0.0001 ps
   * - Clock to output, min
     - 82.1 ps
     - 47.9 ps
     - 0.0001 ps
     - 0.0000 ps
   * - Figures better than the block by more than 0.01 ps
     - 1,526 of 1,604
     - 1,531 of 1,604
     - 0
     - 0

The check failed where it should:

::

   models_hold_5ps: hold of dn2_ready (rise) 5 ps lower in build/checks/cases/models/srg_ss.lib and srg_ss_early.lib
   FAIL handoff_compare: model optimistic: 1 of 1604 figures better than the block by more than 0.01 ps at ss, first dn2_ready hold, earliest arrival rise: model 179.68, block 184.68 ps
   expected failure seen: handoff_compare: model optimistic

With the late view read in place of the early one as well, the read-back fails on all 388 minimum clock-to-output figures, up to 88.4 ps at ``scan_out[4]`` (SS). A top must read both views.

Not checked
-----------

The read-back compares the models at the SDC's drivers and loads only. The setup and hold arcs are scalar, so a slower driver at the top changes the block's internal delay without the model seeing it, and a clock-to-output table away from the SDC load rests on the driver's table with the derate on its slope, not on a timing of the routed net. Only OpenSTA (``sta`` 3.1.0) has read the views. We also read both corners in one top (``define_corners ss ff`` with ``read_liberty -corner CORNER -max`` and ``-min``), but only at ``dn3_valid``, where each corner's latest and earliest clock-to-output matched the block's. No top has timed the models with its own clock tree, derates or uncertainty, and there is still no model for shift mode or at TT.
