# A clock at every scan flop, and a timed hold check at its SI, in shift mode

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : ""}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "srg"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/shift.sdc"}]
set listed 5

proc check_fail {message} {
    puts "FAIL check_shift_clocks: $message"
    exit 1
}

proc first_names {names count} {
    set text [join [lrange [lsort -dictionary $names] 0 [expr {$count - 1}]] {, }]
    if {[llength $names] > $count} {
        append text ", ..."
    }
    return $text
}

# Design at the slow corner
if {![file isfile $sdc]} {
    check_fail "constraints '$sdc' not found"
}
if {[catch {
    source flow/srg/setup.tcl
    source flow/lib.tcl
    if {[file isfile $odb]} {
        read_libraries ss
        read_db $odb
    } elseif {[file isfile $netlist]} {
        read_views
        read_libraries ss
        read_verilog $netlist
        link_design $top
    } else {
        error "no database '$odb' or netlist '$netlist'"
    }
} message]} {
    check_fail $message
}

# The mode's constraints, with ideal clocks; a name that matches nothing fails
if {[catch {tee -variable messages -quiet [list read_sdc $sdc]} message]} {
    check_fail "$sdc: $message"
}
set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
if {[llength $unmatched]} {
    check_fail "$sdc names objects that do not exist: [join $unmatched {; }]"
}
if {![llength [all_clocks]]} {
    check_fail "$sdc defines no clock"
}

# Scan flops: every cell with an SI pin. The kit's SDFH flops take the rising clock edge and SDFL
# the falling one; another master with an SI pin is not judged and fails.
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL"} {
        continue
    }
    switch -glob -- [$master getName] {
        SDFH* { set edge rise }
        SDFL* { set edge fall }
        default { check_fail "[$inst getName]: no clock edge known for [$master getName]" }
    }
    lappend flops [list [$inst getName] $edge [expr {[[$inst findITerm SI] getNet] ne "NULL"}]]
}
if {![llength $flops]} {
    check_fail "no scan flop in the design"
}

# Clock edge at each clock pin
# A clock gate that the timer has turned off still lets the clock's other edge through, so only an
# arrival of the flop's own edge counts.
sta::worst_slack_cmd max
set unclocked {}
set untimed {}
set driven 0
array set clock_count {}
foreach flop $flops {
    lassign $flop name edge si_connected
    set clock_pin [get_pins -quiet $name/CLK]
    if {![llength $clock_pin]} {
        check_fail "$name has no CLK pin in the timer"
    }
    set clocks {}
    set paths [[lindex [$clock_pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
        set tag [[$paths next] tag]
        if {![regexp {^\d+ \S+ [\^v]max (\S+)(.*)$} $tag -> clock rest]} {
            $paths finish
            check_fail "unparsed arrival at $name/CLK: $tag"
        }
        if {[regexp {^ [\^v] \(clock (ideal|prop)\)} $rest] && $clock ni $clocks} {
            lappend clocks $clock
        }
    }
    $paths finish
    if {![llength $clocks]} {
        lappend unclocked $name
        continue
    }
    foreach clock $clocks {
        incr clock_count($clock)
    }

    # Hold at SI, where a chain drives it
    if {$si_connected} {
        incr driven
        set slack [get_property [get_pins $name/SI] slack_min]
        if {$slack eq "INF" || ![string is double -strict $slack] || abs($slack) > 1e20} {
            lappend untimed $name
        }
    }
}

# Verdict
set total [llength $flops]
set clocked [expr {$total - [llength $unclocked]}]
set by_clock [join [lmap clock [lsort [array names clock_count]] {format "%s %d" $clock $clock_count($clock)}] {, }]
puts "check_shift_clocks: $sdc, $total scan flops, $clocked with a clock edge at CLK ($by_clock)"
if {[llength $unclocked]} {
    check_fail "[llength $unclocked] of $total scan flops have no clock edge at CLK in $sdc: [first_names $unclocked $listed]"
}
if {[llength $untimed]} {
    check_fail "[llength $untimed] of $driven scan flops have no timed hold check at SI in $sdc: [first_names $untimed $listed]"
}
puts "PASS check_shift_clocks: all $total scan flops clocked in $sdc, $driven with a timed hold check at SI"
