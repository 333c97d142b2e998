# Detailed route of a routed database with nothing changed, in a session of its own

set out $::env(PROBE_OUT)
set_thread_count [expr {[info exists ::env(PROBE_THREADS)] ? $::env(PROBE_THREADS) : 4}]
read_db $::env(PROBE_DB)
set_routing_layers -signal M2-M7 -clock M4-M7

# The checker alone first, unless told otherwise
if {![info exists ::env(PROBE_CHECK)] || $::env(PROBE_CHECK)} {
    set start [clock seconds]
    drt::check_drc -output_file $out.check.drc
    puts "probe: checker alone [expr {[clock seconds] - $start}] s"
}

set start [clock seconds]
detailed_route -output_drc $out.route.drc -verbose 1 \
    {*}[expr {[info exists ::env(PROBE_ROUTE_ARGS)] ? $::env(PROBE_ROUTE_ARGS) : {}}]
puts "probe: route [expr {[clock seconds] - $start}] s, [drt::detailed_route_num_drvs] violations left"
write_db $out.odb
