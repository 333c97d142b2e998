# Builds the spares_corner case: every spare cluster packed into the south-west corner of the core
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/srg"}]
read_db $build_dir/global_place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height 270
set x [$core xMin]
set y [$core yMin]
set moved 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    if {$x > [$core xMin] + 20000} {
        set x [$core xMin]
        incr y $row_height
    }
    incr moved
}
if {!$moved} {
    puts "spares_corner: no spare cells"
    exit 1
}
file mkdir $build_dir/cases
write_db $build_dir/cases/spares_corner.odb
