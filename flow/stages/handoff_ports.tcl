# The block's own figures at every port but the clocks (CORNER=ss or ff), which the models are set to

source flow/stages/handoff_common.tcl
set corner $::env(CORNER)
stage_begin handoff_ports_$corner

handoff_load_views $corner

# Each clock's mean arrival at its registers, which the top balances its own registers to
set means {}
foreach clock {core_clk cfg_clk} {
    dict set means $clock [mean_clock_arrival $clock]
}
file mkdir $handoff_dir/compare
report_clock_latency -clocks [all_clocks] -digits 1 > $handoff_dir/compare/clock_latency_$corner.txt
set figures {}
foreach port [compared_ports] {
    dict set figures $port [port_figures $port]
}
if {![dict size $figures]} {
    fail "no ports to take figures at"
}
set out [open $handoff_dir/compare/block_$corner.tcl w]
puts $out "# Written by flow/stages/handoff_ports.tcl: the block's own figures at $corner, in ps"
puts $out [list set block_means $means]
puts $out [list set block_figures $figures]
close $out
dict for {clock mean} $means {
    puts [format "flow: handoff: %s mean register arrival %.1f ps at %s" $clock $mean $corner]
}
puts "flow: handoff: block figures at [dict size $figures] ports at $corner"
stage_end
