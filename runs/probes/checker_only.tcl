# The router's own checker on a saved database, with no routing

set_thread_count [expr {[info exists ::env(PROBE_THREADS)] ? $::env(PROBE_THREADS) : 4}]
read_db $::env(PROBE_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
set start [clock seconds]
drt::check_drc -output_file $::env(PROBE_OUT).check.drc
puts "probe: checker [expr {[clock seconds] - $start}] s"
