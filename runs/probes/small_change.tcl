# A few pins moved to other nets on a routed database, then the changed nets routed

source flow/lib.tcl
source flow/srg/eco1_route.tcl
set out $::env(PROBE_OUT)
set hold [expr {[info exists ::env(PROBE_HOLD)] ? $::env(PROBE_HOLD) : 1}]
set_thread_count [expr {[info exists ::env(PROBE_THREADS)] ? $::env(PROBE_THREADS) : 4}]
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.2
set_routing_layers -signal M2-M7 -clock M4-M7

# Each change is an instance, one of its pins, and the net that the pin moves to
set start [clock seconds]
global_route -start_incremental
set changed {}
if {[info exists ::env(PROBE_CHANGES_FILE)]} {
    set in [open $::env(PROBE_CHANGES_FILE)]
    set change_list [string trim [read $in]]
    close $in
} else {
    set change_list $::env(PROBE_CHANGES)
}
foreach {inst_name pin_name net_name} $change_list {
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    set new [$block findNet $net_name]

    # A spare cell and its tie net are dont_touch until an ECO takes them into use
    foreach object [list $inst $old $new] {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
        }
    }
    $iterm disconnect
    $iterm connect $new
    puts "probe: $inst_name/$pin_name from [$old getName] to $net_name"
    foreach net [list $old $new] {
        if {[$net getName] ni $changed} {
            lappend changed [$net getName]
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental -allow_congestion
set changes_out [open $out.nets w]
puts $changes_out $changed
close $changes_out
puts "probe: global route of the changes [expr {[clock seconds] - $start}] s"

set start [clock seconds]
if {$hold} {
    eco1_detailed_route $changed $out.drc [expr {[info exists ::env(PROBE_ROUTE_ARGS)] ? $::env(PROBE_ROUTE_ARGS) : {}}]
} else {
    detailed_route -output_drc $out.drc -verbose 1
}
puts "probe: detailed route of [llength $changed] nets [expr {[clock seconds] - $start}] s,\
 [drt::detailed_route_num_drvs] violations"
write_db $out.odb
