# Detailed route, the router's own checks and the antenna check

source flow/srg/setup.tcl
source flow/lib.tcl
stage_begin detail_route

load_stage global_route {ss ff}
# The trees are built, so the constraints take their port budgets from the measured arrivals. Read
# without this, they left every output port 240 ps short at global route.
set ::clock_tree_built 1
read_constraints func
set_parasitic_model
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
# The router runs its full passes, to no violation or its own last pass. What is left is counted
# below and in sign-off's routing and drc checks.
# The router writes its final guides back to the database (-save_guide_updates), so that the ECO
# stage, a later session that changes a few nets, starts from guides that match the wires.
detailed_route -output_drc $build_dir/detail_route.drc -or_seed $seed -verbose 1 -save_guide_updates

set markers [drt::detailed_route_num_drvs]
puts "flow: detailed route left $markers violations"
check_antennas -report_file $build_dir/detail_route.antenna
if {![grt::have_routes]} {
    fail "the design has no routes"
}

save_stage detail_route
stage_end
