# The hold round's repair on the ECO round's routed database, in a session of its own
# (flow/srg/eco_hold.tcl); its route follows in flow/stages/eco_hold_route.tcl

source flow/srg/setup.tcl
source flow/lib.tcl
stage_begin eco_hold

load_stage eco {ss ff}
set ::clock_tree_built 1
read_constraints func
set_parasitic_model
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# The global router's resources as in the global_route stage, for the nets that the round changes
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.2
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# The round saves eco_hold_edit.odb itself
source flow/srg/eco_hold.tcl
stage_end
