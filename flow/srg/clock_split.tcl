# Clock nets split where their parasitics show too much slew, for the global route stage and the
# ECO round

# Slew at every register, macro and clock gate clock pin, at the worst corner, in ps
# The delays are calculated in full first. Read pin by pin after a split, the slews at the clock pins
# stayed those from before it: on run L's tree-stage database (with the spare cells) the global route
# stage's first split left the same 116 clock pins over 50 ps, its second round found 34 nets to
# split where run K's had found 7, and the tree reached the ECO round at 406.1 ps against 374.4.
# Neither sta::delays_invalid nor a new estimate of every net, or of the split nets, changed those
# readings; a full delay calculation (sta::find_delays) after the split gave 7 pins and then 7 nets
# and 1 split, as in run K (runs/run_l.rst).
proc clock_pin_slews {} {
    sta::find_delays
    set slews [dict create]
    set pins [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical {*/clk */rclk */wclk}]]
    foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
        lappend pins [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    }
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew ne ""} {
            dict set slews [get_full_name $pin] $slew
        }
    }
    return $slews
}

# Splits each clock net that has a clock pin over the slew limit (ps) and more than one load: the
# half of its loads farthest from the driver get a BUFx16f of their own at their centre. The new
# buffers and nets take the prefix given. Returns the number of nets split; the caller legalizes.
proc split_slow_clock_nets {limit prefix} {
    set nets [dict create]
    dict for {pin slew} [clock_pin_slews] {
        if {$slew > $limit} {
            dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
        }
    }
    set done 0
    foreach name [dict keys $nets] {
        set net [get_nets $name]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $loads] < 2 || [llength $driver] != 1} {
            continue
        }
        set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        lassign [$driver_inst getLocation] dx dy
        set ranked {}
        foreach load $loads {
            set load_inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
            lassign [$load_inst getLocation] lx ly
            lappend ranked [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $load $lx $ly]
        }
        set ranked [lsort -integer -decreasing -index 0 $ranked]
        set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
        set sum_x 0
        set sum_y 0
        foreach item $far {
            incr sum_x [lindex $item 2]
            incr sum_y [lindex $item 3]
        }
        set cx [expr {$sum_x / [llength $far] / 1000.0}]
        set cy [expr {$sum_y / [llength $far] / 1000.0}]
        insert_buffer -load_pins [lmap item $far {lindex $item 1}] -buffer_cell BUFx16f_ASAP7_75t_SL \
            -location [list $cx $cy] -buffer_name ${prefix}_$done -net_name ${prefix}_net_$done
        incr done
    }
    puts "flow: [dict size $nets] clock nets over $limit ps, $done split"
    return $done
}
