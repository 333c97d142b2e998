First whole sign-off run
========================

``signoff run signoff/srg.toml -j 12 --record`` ran on run D's routed block (commit a474d70 less the bench fix below, RTL cf62ed1, ``build/srg/final.odb`` and ``final.gds``), in both modes at every corner. It took 23 minutes and ended:

::

   SIGNOFF FAIL srg (not signed off): 10 passed; failed: equiv, rtl, crossings, placement, macros, grid,
   antenna, drc, lvs, corners, parasitics; open: gatesim, structure, routing, power, ir, slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

The eleven failed checks failed only on ``signoff/pending``: each passed all its own items, and the file still had the rows written before there was a routed layout ("nothing fails under the pending row srg:drc: remove the row"). Those rows are gone. Sign-off's drc found only markers of the 14 rules that stock blocks break too (52,136 on the 107 windows that it drew), and its lvs traced every pin and port to its net. The figures went into ``runs/signoff.csv``, which the run wrote with ``--record``.

What remained open:

::

   fail rules/Lef58EolKeepOut/M3: 1 in .../routing/violations.txt: VSS and net10156 at 22.935 155.004 um
   fail hold/func/SS: -0.002946 ns (at least 0), scan_in[6] to g_stream[2].u_reframer.u_serializer.lane_bits[0][21]$_SDFF_PP0_/SI;
        2 of 45164 endpoints miss, by 0.004075 ns in all
   fail hold/func/FF: -0.002873 ns (at least 0), g_stream[0].u_line_buffer.packet_in_data[55]$_SDFF_PP0_/QN to
        g_stream[0].u_line_buffer.u_packet_buffer.u_macro/wdata_in[55]; 6 of 45164 endpoints miss, by 0.007261 ns in all
   fail slew/func/TT: 171.54 ps (at most 60), g_stream[1].u_reframer.last_pair[8]$_SDFF_PP0_/CLK; 50 of 21671 pins over
   fail slew/func/SS: 2 pins over; worst _112234_/B 0.3241 ns (at most 0.32), place8420/A 0.3217 ns (at most 0.32)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[3], scan_in[4], scan_in[6]
   fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], ...
   fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...
   error run: the workload test=workload fails on the final netlist: BENCH FAIL (17218 errors),
        after: ERROR 4000 scan_out is ff in functional mode

Setup is met in both modes at both corners (worst +23 ps at SS). The routing markers are the three that the detailed router left when it stopped after five passes, all at one spot. Hold misses by at most 3 ps on eight endpoints. The clock slew misses are on 50 register clock pins at the typical corner, behind a few weak leaf nets of the tree.

Two of the open items came from the project's own files, not from the design. The bench required ``scan_out`` to stay low in functional mode, which holds for the RTL but not for the final netlist, where each scan output is the last flip-flop of its chain. Every gate-level run and the power workload failed on that one check (commit 74d0b62 removes it). The structure check found the inputs and outputs that the specification leaves unused (the two byte-address bits of each AXI address, the K flags of lanes 1 to 3, and the OKAY responses), and ``signoff/srg.toml`` now lists them under ``[[allow]]`` with their reasons. A second run, ``signoff run signoff/srg.toml -j 14 --only gatesim,power,ir,structure``, on the same database judged both changes. All four checks passed every item of their own: the bench passed every run on the synthesized and the final netlist from three random starts and from all ones, the workload gave 54.1 mW at the typical corner, and the static drop was 0.61% on each rail (4.28 mV on VDD, 4.25 mV on VSS, fed over the 28 M7 straps of each net). Sign-off notes that the macros' power is only what their Liberty and ``power.macro_mw`` state, so power and drop are estimates. That run failed only on the pending rows of those checks, which are gone.

::

   Worstcase IR drop: 4.28e-03 V
   Percentage drop  : 0.61 %
   figures: power_mw=54.139

The own checks on the same database (``make own-checks``) all passed:

::

   PASS check_layers: 0 shapes on V7/M8/V8/M9/V9, 607 on M7; 24 layers in the technology LEF against 24 expected
   PASS check_vt_mix: SLVT 5.4% of 90003 standard cells (limit 25%)
   PASS check_clock_tree: core_clk max 340.2 ps, cfg_clk max 304.3 ps, mean gap 5.8 ps
   PASS check_reset_x: 14 control outputs known on all 32 cycles after release

The clock tree check read the extracted parasitics of the finish stage. The skew between registers is 115 ps (225 to 340 ps), against the 30 ps aimed for.
