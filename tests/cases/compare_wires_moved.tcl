# Builds the compare_wires_moved case: two databases of the vt_mix_slvt netlist, with the same
# wire on n1 and n3 in both; n2, the net listed as changed, gets a new wire, and n3's via moves
# one track in the second database, which compare_wires must report
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_verilog tests/cases/vt_mix_slvt.v
link_design vt_mix_slvt
set out build/checks/cases
file mkdir $out

set tech [ord::get_db_tech]
set block [ord::get_db_block]
proc draw {net_name points via_x} {
    global tech block
    set wire [odb::dbWire_create [$block findNet $net_name]]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M2] ROUTED
    foreach {x y} $points {
        $encoder addPoint $x $y
    }
    $encoder newPath [$tech findLayer M2] ROUTED
    $encoder addPoint $via_x [lindex $points 1]
    $encoder addTechVia [$tech findVia VIA23]
    $encoder addPoint $via_x 1800
    $encoder end
}

draw n1 {1000 1035 3000 1035} 3000
draw n2 {1000 1755 2000 1755} 2000
draw n3 {1000 2475 4000 2475} 3501
write_db $out/compare_wires_before.odb

odb::dbWire_destroy [[$block findNet n2] getWire]
draw n2 {1000 1755 2500 1755} 2500
odb::dbWire_destroy [[$block findNet n3] getWire]
draw n3 {1000 2475 4000 2475} 3537
write_db $out/compare_wires_after.odb

set names [open $out/compare_wires_changed.txt w]
puts $names n2
close $names
