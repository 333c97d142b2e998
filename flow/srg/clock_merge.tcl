# Split buffers ahead of the latest registers, taken out again, for the ECO round
#
# The global route stage splits every clock net whose pins see more than 50 ps of slew on its
# parasitics: the farther half of the loads gets a BUFx16f of its own, which adds a stage of about
# 20 ps at SS. On run O's routed block all 20 core_clk registers over the 350 ps limit (up to
# 361.8 ps) sat behind such splits in stream 2's pixel packer: the split ahead of its two clock
# gates drove 3.0 fF, and the one ahead of the latest four registers 1.8 fF, with 10 to 37 ps of
# slew at their inputs, so the wire that reaches the split would carry the loads without one.
#
# For each register whose rising clock arrives after the given time at SS (without the derates),
# every split buffer of the global route stage or of an earlier ECO (names *clock_split*) on its way
# from the clock port is removed and its loads go to the net that fed it. Returns the nets that now
# carry those loads; the caller estimates them, and the round's split of slow clock nets, which
# comes next, splits again any whose pins then see more than its limit.

# The rising arrivals of a clock at register clock pins later than the time given, at SS without the
# derates, in ps, as a list of {pin arrival}
proc late_clock_sinks {clock after} {
    unset_timing_derate
    sta::worst_slack_cmd max
    set late {}
    foreach pin [all_registers -clock_pins] {
        set latest 0.0
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]
                && $corner eq "ss" && $name eq $clock} {
                set latest [expr {max($latest, [$path arrival] * 1e12)}]
            }
        }
        $paths finish
        if {$latest > $after} {
            lappend late [list $pin $latest]
        }
    }
    read_mode_constraints func
    return $late
}

# The split buffers on the way from the clock port to one register clock pin
proc splits_above {pin} {
    set found {}
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[string match *clock_split* [$driver getName]]} {
            lappend found $driver
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
            set iterm [$driver findITerm A]
        } else {
            break
        }
    }
    return $found
}

proc merge_late_clock_splits {clock after} {
    set late [late_clock_sinks $clock $after]
    set splits [dict create]
    foreach item $late {
        foreach inst [splits_above [lindex $item 0]] {
            dict set splits [$inst getName] $inst
        }
    }
    set moved {}
    dict for {name inst} $splits {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL"} {
            fail "clock split $name has an open pin"
        }
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        puts [format "flow: clock split %s taken out: %d loads back on %s" $name [llength $loads] [$input getName]]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        # A load that is another split goes with that split
        lappend moved {*}[lmap iterm $loads {
            expr {[dict exists $splits [[$iterm getInst] getName]] ? [continue] : $iterm}}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    # One split can feed another, so the nets are read once all are out
    set merged [dict create]
    foreach iterm $moved {
        set net [$iterm getNet]
        dict set merged [$net getName] $net
    }
    puts [format "flow: %d %s registers after %.1f ps; %d clock splits ahead of them taken out" \
        [llength $late] $clock $after [dict size $splits]]
    return [dict values $merged]
}
