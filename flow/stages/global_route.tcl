# Global route on M2 to M7, repair against the routed estimates, and the congestion report

source flow/srg/setup.tcl
source flow/lib.tcl
stage_begin global_route

load_stage cts {ss ff}
source flow/srg/clock_split.tcl
# The trees are built, so the constraints take their port budgets from the measured arrivals. Read
# without this, they left every output port 240 ps short at global route.
set ::clock_tree_built 1
read_constraints func
set_parasitic_model
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# Routing resources
# M4 keeps the stock quarter in reserve. M6 is the only layer on which signals cross
# the macro groups east to west, and over a macro it has no pins or cells below it, so M5 to M7
# keep a fifth. With 0.35 there, global route still left 80 overflows on M6 and M4 after 50 rounds.
# M2 and M3 keep more: run E's first detailed-route pass left 36,162 markers, 58% of them on M2
# (end-of-line keep-out 9,003, shorts 3,211, end of line 1,621 at the cell pins) and 3,249 corner
# spacings on M3, where global route had put 37% of M2's and 28% of M3's tracks against 10% of
# M5's. With half of M2 and a third of M3 in reserve the demand moves up to M4 and M5.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.2
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

pin_access
global_route -congestion_report_file $build_dir/global_route.congestion -verbose
estimate_parasitics -global_routing
report_timing_summary global_route_before_repair

# Slow clock nets
# On run F's global route these parasitics named the same slow clock nets as the extraction of its
# routed block: all 20 nets with a clock pin over 50 ps at SS once routed were among the 25 found
# here, led by the same three (a delay buffer's net at 182 ps here against 160 routed, the leaf
# before stream 3's flush register at 135 against 143, and a line-buffer queue leaf at 141 against
# 118), while the tree stage's placement estimates had found none. Those nets are split here
# (flow/srg/clock_split.tcl), twice at most, so that detailed routing routes them in full and the
# repairs below time the split tree; the ECO round splits what its extraction still finds slow.
# The legalizer's grid must exist before insert_buffer places a buffer (without it, a floating
# point exception in the legalizer's macro test), hence the first detailed_placement, which moves
# nothing on this legal placement.
for {set round 0} {$round < 2} {incr round} {
    global_route -start_incremental
    detailed_placement
    set split [split_slow_clock_nets 50.0 grt_clock_split_$round]
    if {$split} {
        detailed_placement
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    if {!$split} {
        break
    }
}
report_timing_summary global_route_split

# Repair against the global-route parasitics
# The slew and capacitance margins cover what detailed routing adds: on run F's routed block the
# extraction left 57 pins over the 0.32 ns slew limit at SS (worst 0.43 ns) after this repair had
# met it on these parasitics.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
# Hold of the shift and capture paths again. Run D's scan_in[6] path missed hold in shift at SS by
# 2.9 ps at sign-off when only the cts stage had repaired it.
read_constraints shift
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
read_constraints func
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/global_route_repair.congestion
global_connect

# Antennas
# The kit's technology LEF carries no antenna rules and its library no diode cell, so there is
# nothing for repair_antennas to act on. The detail_route stage still runs check_antennas.

fail_unless_legal
fail_unless_supplied

estimate_parasitics -global_routing
check_constrained
report_cells global_route
report_timing_summary global_route
report_worst_paths global_route

save_stage global_route
stage_end
