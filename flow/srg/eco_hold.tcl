# SRG hold round: the last hold misses of the routed block
#
# The ECO round (flow/srg/eco.tcl) repairs hold with 8 ps of margin on parasitics that are partly
# estimates and then routes the whole block again, and the new route moves some hold slacks by more
# than that: run M's block left it with two hold misses of 0.056 ps at FF, in the functional and
# shift modes (a line buffer's write-data registers, captured behind their clock gate). This round
# runs in a session of its own (flow/stages/eco_hold.tcl) on the ECO round's saved database. It
# times the block on the parasitics that the ECO round extracted from that database
# (eco_after.spef: run M's two misses read -0.06 ps there, and -0.056 ps in sign-off), repairs hold
# with a small margin in both modes, legalizes only the new and resized cells with every other cell
# locked, removes the wires of the nets on those cells alone, gives them new guides, and saves the
# block as eco_hold_edit.odb. The route of those nets follows in another session
# (flow/stages/eco_hold_route.tcl), where every other wire stays. Nothing is extracted before the
# route: an extraction rewrites every wire without the router's patch wires
# (flow/srg/eco_route.tcl).
#
# The margin is for the nets that the round changes, which are timed on placement estimates until
# they are routed; every other net keeps the wire that the SPEF describes.

set block [ord::get_db_block]
source flow/srg/eco_route.tcl
set hold_margin 2.0

read_routed_parasitics $build_dir/eco_after.spef
report_hold_profile before
set before_insts [eco_snapshot]

# The global router follows the changes from here on; a first detailed_placement builds the
# legalizer's grid and moves nothing (flow/srg/eco.tcl)
global_route -start_incremental
detailed_placement
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 1
read_constraints shift
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 1
read_constraints func

lassign [eco_lock_unchanged $before_insts] changed locked
puts "flow: eco_hold [llength $changed] new or resized cells"
if {[llength $changed]} {
    detailed_placement
    eco_unlock $locked
    set touched [eco_nets_of $changed]
    # Only the changed nets lose their wires, where the repair has not already removed them; the
    # global router gives them new guides
    set destroyed 0
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    global_route -end_incremental -allow_congestion
    global_connect
    set unguided {}
    foreach net [dict values $touched] {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided]} {
        fail "[llength $unguided] changed nets have no route guide: [lrange $unguided 0 9]"
    }
    puts "flow: eco_hold [dict size $touched] nets changed ($destroyed wires removed here, the others had none left); every other wire stays"
} else {
    eco_unlock $locked
    global_route -end_incremental -allow_congestion
}
fail_unless_legal
fail_unless_supplied
# The route runs in a session of its own (flow/stages/eco_hold_route.tcl)
save_stage eco_hold_edit
