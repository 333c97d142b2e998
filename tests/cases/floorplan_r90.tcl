# Builds the floorplan_r90 case: stream 0's bank 0 turned R90 in place, across the die's fin direction
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/srg"}]
read_db $build_dir/global_place.odb
set bank [[ord::get_db_block] findInst {g_stream\[0\].u_line_buffer.u_bank0.u_macro}]
if {$bank eq "NULL"} {
    puts "floorplan_r90: no bank 0 in stream 0"
    exit 1
}
set origin [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setLocation {*}$origin
$bank setPlacementStatus FIRM
file mkdir $build_dir/cases
write_db $build_dir/cases/floorplan_r90.odb
