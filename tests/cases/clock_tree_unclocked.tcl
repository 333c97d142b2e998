# Builds the clock_tree_unclocked case: beside a spare flip-flop whose clock pin is tied low on its
# cluster's tie net (which the check leaves out), one flip-flop's clock pin hangs on a data input,
# so it has no propagated clock and the check must fail
set kit $::env(FLOW_HOME)/platforms/asap7
set out build/checks/cases
file mkdir $out

set netlist [open $out/clock_tree_unclocked.v w]
puts $netlist "module clock_tree_unclocked (input core_clk, input cfg_clk, input d, output q_core, output q_cfg, output q_free);"
puts $netlist "  wire spare_0_low;"
puts $netlist "  TIELOx1_ASAP7_75t_L spare_0_tie (.L(spare_0_low));"
puts $netlist "  DFFHQNx1_ASAP7_75t_L spare_0_dff_0 (.D(spare_0_low), .CLK(spare_0_low), .QN());"
puts $netlist "  DFFHQNx1_ASAP7_75t_L u_core (.D(d), .CLK(core_clk), .QN(q_core));"
puts $netlist "  DFFHQNx1_ASAP7_75t_L u_cfg (.D(d), .CLK(cfg_clk), .QN(q_cfg));"
puts $netlist "  DFFHQNx1_ASAP7_75t_L u_free (.D(d), .CLK(d), .QN(q_free));"
puts $netlist "endmodule"
close $netlist

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $out/clock_tree_unclocked.v
link_design clock_tree_unclocked
initialize_floorplan -die_area {0 0 20 20} -core_area {1 1 19 19} -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io
detailed_placement
write_db $out/clock_tree_unclocked.odb
