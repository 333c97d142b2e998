# The hold round's route, in a session of its own on the edited database (flow/srg/eco_hold.tcl)
#
# The detailed router, given the routed block with the changed nets' wires removed, routes those
# nets and keeps the other wires where it finds no fault in them. It can stop with DRT-1231 (a pin
# without an access point) on a net that the round did not change: on run M's ECO database the
# first try stopped so at a scan enable pin 150 um from every change, and a second detailed_route
# in the same session then began as a full route does (8,101 markers at 30% of its first pass,
# against 863 in the first try and 5,949 in run M's full route). So on that stop the session removes the named pins' nets' wires,
# saves the edited database again and exits with status 3, and make starts the route afresh in a
# new session, three times at most (Makefile). The nets keep their route guides.
#
# Nothing is extracted before the route: an extraction rewrites every wire without the router's
# patch wires (flow/srg/eco_route.tcl). The block is saved first and then extracted for the figures.

source flow/srg/setup.tcl
source flow/lib.tcl
stage_begin eco_hold_route

load_stage eco_hold_edit {ss ff}
set ::clock_tree_built 1
read_constraints func
set_parasitic_model
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
source flow/srg/eco_route.tcl
source flow/srg/check_routed.tcl
set block [ord::get_db_block]

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
if {[catch {tee -variable route_messages [list detailed_route -output_drc $build_dir/eco_hold.drc \
        -or_seed $seed -verbose 1]} route_error]} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_messages]
    if {$route_error ne "DRT-1231" || ![llength $pins]} {
        fail "the hold round's detailed route stopped: $route_error"
    }
    set found 0
    foreach {match pin_name} $pins {
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail "the hold round's detailed route stopped at $pin_name, which the database does not hold"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {![llength [$net getGuides]]} {
            fail "the hold round's detailed route stopped at $pin_name, whose net [$net getName] has no guide"
        }
        puts "flow: eco_hold_route stopped at $pin_name (DRT-1231); its net [$net getName] loses its wire and is routed in a new session"
        incr found
    }
    # The database as loaded, less those wires: the router's own state is not saved
    save_stage eco_hold_edit
    puts "flow: eco_hold_route: $found nets to route again"
    exit 3
}
puts "flow: eco_hold_route left [drt::detailed_route_num_drvs] violations"
fail_unless_routed
fail_unless_legal
fail_unless_supplied
save_stage eco_hold

# The block's figures after the round, on its own extraction
extract_routed eco_hold_after
set after [eco_violations]
puts "flow: eco_hold_route after: [join [lmap {key value} $after {string cat $key " " $value}] {, }]"
report_hold_profile after
check_antennas -report_file $build_dir/eco_hold.antenna
report_timing_summary eco_hold
stage_end
