# The constraints of one mode as the top reads them (MODE=func or shift): the committed SDC read
# on the hand-off database at SS, TT and FF, and written out whole. The port budgets then name
# their reference register and clock, and the file needs nothing from the flow or the machine.

source flow/stages/handoff_common.tcl
set mode $::env(MODE)
stage_begin handoff_sdc_$mode

handoff_load $corners
handoff_read_parasitics $corners
# After the tree the port budgets count from the registers' mean arrival, as in the flow's stages
if {$handoff_tree_built} {
    set ::clock_tree_built 1
}
read_constraints $mode
if {$handoff_tree_built} {
    set_propagated_clock [all_clocks]
}
check_constrained
set file $handoff_dir/${design}_$mode.sdc
write_sdc -no_timestamp -digits 3 $file.tmp
# write_sdc gives times and loads in the session's units, ps and fF, and does not say so
set in [open $file.tmp]
set text [read $in]
close $in
file delete $file.tmp
set out [open $file w]
puts $out "# Written by flow/stages/handoff_sdc.tcl from $sdc_files($mode) on the $handoff_stage database,"
puts $out "# read at [join $corners {, }] with the block's parasitics. Times in ps, loads in fF."
puts $out "set_units -time ps -capacitance fF"
puts -nonewline $out $text
close $out
foreach name [lsort [array names ::clock_arrival::chosen]] {
    puts "flow: handoff: $mode port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}
puts "flow: handoff: ${design}_$mode.sdc"
stage_end
