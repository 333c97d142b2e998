# Route from the global route, then the checker in the same session and on the saved database

set out $::env(PROBE_OUT)
set_thread_count [expr {[info exists ::env(PROBE_THREADS)] ? $::env(PROBE_THREADS) : 4}]
read_db $::env(PROBE_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $out.route.drc -verbose 1 -droute_end_iter 64 {*}[expr {[info exists ::env(PROBE_ROUTE_ARGS)] ? $::env(PROBE_ROUTE_ARGS) : {}}]
puts "probe: route left [drt::detailed_route_num_drvs] violations"
drt::check_drc -output_file $out.same_session.drc
write_db $out.odb
