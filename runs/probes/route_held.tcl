# Detailed route of a routed database with every signal wire written as FIXED, then as it was

source flow/lib.tcl
source flow/srg/eco1_route.tcl
set_thread_count [expr {[info exists ::env(PROBE_THREADS)] ? $::env(PROBE_THREADS) : 4}]
read_db $::env(PROBE_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
set start [clock seconds]
eco1_detailed_route {} $::env(PROBE_OUT).drc
puts "probe: held route [expr {[clock seconds] - $start}] s"
write_db $::env(PROBE_OUT).odb
