# Revision 2 on release 1.1's final database, in its metal and via layers only (doc/eco.rst)

if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) build/srg_eco1
}
source flow/srg/setup.tcl
source flow/lib.tcl
set cell_digest_library 1
source scripts/cell_digest.tcl
stage_begin eco1
file mkdir $build_dir

set base_odb [expr {[info exists ::env(ECO_BASE_ODB)] ? $::env(ECO_BASE_ODB) : "build/srg/final.odb"}]
set digest_file eco/release_1_1.cells.sha1
read_libraries ss
read_db $base_odb

# The start must be release 1.1's rebuilt database, cell for cell
if {![file isfile $digest_file]} {
    fail "no recorded digest $digest_file"
}
lassign [cell_digest_read $digest_file] recorded_sha1 recorded_count
lassign [cell_digest [ord::get_db_block]] start_sha1 start_count
if {$start_sha1 ne $recorded_sha1 || $start_count != $recorded_count} {
    fail "$base_odb has $start_count cells with sha1 $start_sha1, release 1.1 has $recorded_count with $recorded_sha1"
}
puts "flow: $base_odb matches release 1.1's cells ($start_count, sha1 $start_sha1)"

source flow/srg/eco1_map.tcl

# No cell may have been added, removed, moved or resized
lassign [cell_digest $block] edit_sha1 edit_count
if {$edit_sha1 ne $start_sha1 || $edit_count != $start_count} {
    fail "the edits changed the cells: $edit_count with sha1 $edit_sha1"
}

# Records
set out [open $build_dir/eco1_spares.csv w]
puts $out "cluster,kind,instance,function"
set kinds [dict create]
foreach item $spares_used {
    lassign $item cluster kind name function gap
    puts $out "$cluster,$kind,$name,$function"
    puts "flow: $name for $function, [format %.1f $gap] um from its pins"
    dict incr kinds $kind
}
close $out
puts "flow: [llength $spares_used] spare cells used: [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"

set changed_net_names [lsort [dict keys $changed_nets]]
set out [open $build_dir/eco1_nets.txt w]
foreach name $changed_net_names {
    puts $out $name
}
close $out
puts "flow: [llength $changed_net_names] nets changed, [dict size $new_nets] of them new"
foreach item $clock_choices {
    lassign $item name net gap sinks
    puts "flow: $name/CLK on $net, $gap um from its nearest pin ($sinks sinks before)"
}

save_stage eco1_edit
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog $build_dir/eco1_edit.v -remove_cells $physical_masters

# Route of the changed nets alone
if {[file isfile flow/srg/eco1_route.tcl]} {
    source flow/srg/eco1_route.tcl
    if {[info commands eco1_detailed_route] eq ""} {
        fail "flow/srg/eco1_route.tcl has no procedure eco1_detailed_route"
    }
    set markers [eco1_detailed_route $changed_net_names $build_dir/eco1_route.drc]
    if {$markers != 0} {
        fail "route of the changed nets left $markers violations ($build_dir/eco1_route.drc)"
    }
} else {
    puts "flow: flow/srg/eco1_route.tcl not found, stage ends at eco1_edit.odb"
}
stage_end
