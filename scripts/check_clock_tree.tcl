# Clock insertion delay to every sink at the slow corner, per clock, after clock tree synthesis

set limit_ps(core_clk) 350
set limit_ps(cfg_clk) 420
set mean_gap_limit_ps 30

proc check_fail {message} {
    puts "FAIL check_clock_tree: $message"
    exit 1
}

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [list $odb $sdc {*}$spef] {
    if {![file isfile $file]} {
        check_fail "input '$file' not found"
    }
}

# Slow corner libraries and the wire model of the flow
if {[catch {
    source flow/srg/setup.tcl
    source flow/lib.tcl
    read_db $odb
    read_libraries ss
    set clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} message]} {
    check_fail $message
}

# Insertion is the tree's own delay at SS, so the SDC's OCV derates are taken off
unset_timing_derate

if {$spef ne ""} {
    read_spef $spef
} else {
    set_parasitic_model
    estimate_parasitics -placement
}

# Sinks: register and macro clock pins, and clock gate inputs
foreach pin [all_registers -clock_pins] {
    set kind($pin) register
}
foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set kind([get_pins -of_objects $inst -filter "lib_pin_name == CLK"]) "clock gate"
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
            if {[get_property $pin lib_pin_name] in {clk wclk rclk}} {
                set kind($pin) macro
            }
        }
    }
}

# Late arrival of the rising clock edge at each sink
sta::worst_slack_cmd max
set unclocked {}
set spare_sinks {}
foreach pin [array names kind] {
    set found 0
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
            set item [list [expr {[$path arrival] * 1e12}] [get_full_name $pin]]
            lappend latency($clock) $item
            lappend latency($clock,$kind($pin)) $item
            set found 1
        }
    }
    $paths finish
    if {!$found} {
        # A spare flip-flop's clock pin is tied low on its cluster's tie net (flow/srg/spares.tcl), so
        # it has no clock by design; such a pin is counted apart, and any other unclocked sink fails
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [regexp {^spare_(\d+)_low$} [get_full_name $net] -> cluster]
            && [string match "spare_${cluster}_dff_*" [get_full_name [get_cells -of_objects $pin]]]} {
            lappend spare_sinks [get_full_name $pin]
        } else {
            lappend unclocked [get_full_name $pin]
        }
    }
}

# Figures per clock
set errors {}
foreach clock {core_clk cfg_clk} {
    if {![info exists latency($clock)]} {
        lappend errors "$clock reaches no sink"
        continue
    }
    set sorted [lsort -real -index 0 $latency($clock)]
    lassign [lindex $sorted 0] min min_pin
    lassign [lindex $sorted end] max max_pin
    set sum 0.0
    foreach item $sorted {
        set sum [expr {$sum + [lindex $item 0]}]
    }
    set mean($clock) [expr {$sum / [llength $sorted]}]
    puts [format "  %-8s sinks %6d  mean %6.1f  min %6.1f  max %6.1f  skew %5.1f ps  (limit %d, latest %s)" \
        $clock [llength $sorted] $mean($clock) $min $max [expr {$max - $min}] $limit_ps($clock) $max_pin]
    foreach group {register "clock gate" macro} {
        if {[info exists latency($clock,$group)]} {
            set values [lmap item $latency($clock,$group) {lindex $item 0}]
            puts [format "           %-10s %6d  min %6.1f  max %6.1f" $group [llength $values] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
    if {$max > $limit_ps($clock)} {
        lappend errors [format "%s insertion %.1f ps over %d ps" $clock $max $limit_ps($clock)]
    }
}
if {[llength $spare_sinks]} {
    puts "  [llength $spare_sinks] spare flip-flop clock pins tied low on their clusters' tie nets, left out"
}
if {[llength $unclocked]} {
    lappend errors "[llength $unclocked] sinks without a propagated clock, first [lindex $unclocked 0]"
}
set gap ""
if {[info exists mean(core_clk)] && [info exists mean(cfg_clk)]} {
    set gap [expr {$mean(cfg_clk) - $mean(core_clk)}]
    puts [format "  cfg_clk mean minus core_clk mean %.1f ps (target within %d)" $gap $mean_gap_limit_ps]
    if {abs($gap) > $mean_gap_limit_ps} {
        lappend errors [format "mean insertions %.1f ps apart" $gap]
    }
}

foreach error $errors {
    puts "  $error"
}
set figures {}
foreach clock {core_clk cfg_clk} {
    if {[info exists latency($clock)]} {
        lappend figures [format "%s max %.1f ps" $clock [lindex [lsort -real -index 0 $latency($clock)] end 0]]
    }
}
if {$gap ne ""} {
    lappend figures [format "mean gap %.1f ps" $gap]
}
set verdict [expr {[llength $errors] ? "FAIL" : "PASS"}]
puts "$verdict check_clock_tree: [join $figures {, }]"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
