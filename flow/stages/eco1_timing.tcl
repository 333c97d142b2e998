# Revision 2's timing on the ECO's routed database, in a session of its own (doc/eco.rst)

source flow/srg/setup.tcl
source flow/lib.tcl
source flow/srg/eco_route.tcl
stage_begin eco1_timing

load_stage eco1 {ss ff}
set_parasitic_model
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# Changed nets, as the ECO stage lists them
set changed {}
if {[catch {open $build_dir/eco1_nets.txt} in]} {
    fail "no list of the ECO's changed nets: $in"
}
foreach line [split [read $in] \n] {
    if {![regexp {^\s*([^#\s]\S*)} $line -> name]} {
        continue
    }
    set found [get_nets -quiet $name]
    if {[llength $found] != 1} {
        fail "eco1_nets.txt names $name, which matches [llength $found] nets of eco1.odb"
    }
    lappend changed $found
}
close $in
if {![llength $changed]} {
    fail "eco1_nets.txt names no net"
}

# Parasitics, written to eco1.spef and read at SS and FF
# The session never saves the database, because extraction rewrites every wire without the
# router's patch wires.
extract_routed eco1

# Worst slack, total negative slack and failing endpoints, on every path, and the worst slack of
# the paths through each changed net, by mode and corner. The shift mode is timed with scan_en
# free, as the ECO round's hold check does, so that shift and capture paths both count.
proc report_eco_mode {mode changed summary table paths} {
    read_constraints $mode
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    foreach corner {ss ff} {
        foreach {check delay} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
                set slack [expr {[$path slack] * 1e12}]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                    -slack_max 0] {
                set total [expr {$total + [$path slack] * 1e12}]
                incr failing
            }
            set line [format "%s %s %s: worst %s ps, total negative %.1f ps, %d failing endpoints" $mode $corner \
                $check [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $total $failing]
            puts $summary $line
            puts "flow: eco1 $line"
        }
    }

    foreach net $changed {
        set slacks {}
        foreach corner {ss ff} {
            foreach delay {max min} {
                set path [lindex [find_timing_paths -through $net -path_delay $delay -scenes $corner \
                    -group_path_count 1 -sort_by_slack] 0]
                lappend slacks [expr {$path eq "" ? "-" : [format %.1f [expr {[$path slack] * 1e12}]]}]
            }
        }
        puts $table [format "%-6s %9s %9s %9s %9s  %s" $mode {*}$slacks [get_full_name $net]]
    }

    foreach corner {ss ff} {
        foreach delay {max min} {
            puts $paths "$mode $corner [dict get {max setup min hold} $delay], worst paths through the changed nets"
            tee -variable report -quiet [list report_checks -through $changed -path_delay $delay -scenes $corner \
                -group_path_count 5 -fields {slew cap fanout} -digits 1]
            puts $paths $report
        }
    }
}

set summary [open $build_dir/eco1.timing w]
set table [open $build_dir/eco1_nets.timing w]
set paths [open $build_dir/eco1_nets.paths w]
puts $table "Worst slack (ps) of the paths through each changed net, - where no path passes"
puts $table [format "%-6s %9s %9s %9s %9s  %s" mode "setup ss" "hold ss" "setup ff" "hold ff" net]
foreach mode {func shift} {
    report_eco_mode $mode $changed $summary $table $paths
}
close $summary
close $table
close $paths
stage_end
