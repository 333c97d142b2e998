# Pins over the slew limit that repair_design leaves on the routed parasitics
#
# repair_design times a routed net on its own Steiner estimate, where these nets read within the
# limit, so it leaves them: on run G's ECO database it found 8 pins over the 0.32 ns limit at SS,
# reported 8 nets repaired and inserted no buffer, and the 8 stood at sign-off (the worst a clock
# gate's SE pin at 0.367 ns, 55 um from the BUFx24 that drives 55 scan enables). Each net with a pin
# over the limit gets a buffer halfway between its driver and those pins, and the buffer drives
# them. The pins are the timer's own violators: a lower limit set on the design for a margin would
# also reach pins that have no limit of their own (the macros' inputs, the output ports). Clock nets are left to flow/srg/clock_split.tcl, and tie nets stay. Returns the number of nets
# split; the caller legalizes.
proc split_slow_signal_nets {buffer_cell prefix} {
    tee -variable report -quiet {report_check_types -max_slew -violators -digits 3}
    set nets [dict create]
    set over 0
    set lines [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $report]
    if {[llength $lines] / 2 != [regexp -all -line {\(VIOLATED\)$} $report]} {
        fail "the slew report has violator lines that the split does not read:\n$report"
    }
    foreach {line pin} $lines {
        incr over
        set pin_object [get_pins -quiet $pin]
        if {![llength $pin_object] || [get_property $pin_object direction] ne "input"} {
            continue
        }
        set net [get_nets -of_objects $pin_object]
        if {[sta::sta_to_db_net $net] eq "NULL" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            continue
        }
        dict lappend nets [get_full_name $net] $pin_object
    }
    set done 0
    dict for {name pins} $nets {
        set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
        # A tie cell's net is constant: its slew is not a switching edge, and a buffer on it only
        # takes the tie's whole fanout (256 macro mask pins on one of them)
        if {[llength $driver] != 1 || [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            continue
        }
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] dx dy
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] lx ly
            incr sum_x $lx
            incr sum_y $ly
        }
        set count [llength $pins]
        set x [expr {($dx + $sum_x / double($count)) / 2000.0}]
        set y [expr {($dy + $sum_y / double($count)) / 2000.0}]
        puts "flow: slew split of $name, driven by [get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name]), $count of [llength [get_pins -of_objects [get_nets $name] -filter {direction == input}]] loads: [lmap pin [lrange $pins 0 3] {get_full_name $pin}]"
        insert_buffer -load_pins $pins -buffer_cell $buffer_cell -location [list $x $y] \
            -buffer_name ${prefix}_$done -net_name ${prefix}_net_$done
        incr done
    }
    puts "flow: $over pins over the slew limit, [dict size $nets] signal nets, $done split"
    return $done
}
