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
    set ::merge_moved_loads $moved
    puts [format "flow: %d %s registers after %.1f ps; %d clock splits ahead of them taken out" \
        [llength $late] $clock $after [dict size $splits]]
    return [dict values $merged]
}

# The drivers of the nets that a merge has loaded, placed beside their loads again
#
# The tree builder may stand a gated branch's buffers on one side of a macro column and its
# registers on the other: in run O's routed block, the four level-4 buffers of stream 2's packer
# word_one gate stood at x = 78.4 um, west of that stream's bank 0 (x = 81.1 to 97.8 um), and
# every register they clock at 103 to 109 um, with the global route stage's splits beside the
# registers. Taken out, such a split leaves its loads on a wire that crosses the column. The
# placement estimates that the round's split of slow clock nets reads know no macro: in run P
# they read 27 to 31 ps at those loads, and sign-off read 60.87 ps at TT on the routed net, over
# the 60 ps limit.
#
# A load whose box with its driver overlaps a macro's box is far. Only a net with a far load that
# the merge moved there is changed: a net whose far loads are all its own was timed as routed. A
# buffer whose loads are all far, but for the tree builder's dummy loads, moves to the centre of its far loads and takes its
# dummy loads with it; a buffer with near loads as well gets a copy of the same cell on its own
# input net, at the centre of the far loads, and the copy drives them. This is the treatment of
# flow/srg/clock_cross.tcl, decided on the placement, since the merged nets have no routed wire.
# Clock gates are neither moved nor copied. The loads that the merge moved are those of its last
# call. Returns the nets whose pins moved or changed and the new nets.
proc crosses_macro {x0 y0 x1 y1} {
    global block
    set lx [expr {min($x0, $x1)}]
    set hx [expr {max($x0, $x1)}]
    set ly [expr {min($y0, $y1)}]
    set hy [expr {max($y0, $y1)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $hx && [$box xMax] > $lx && [$box yMin] < $hy && [$box yMax] > $ly} {
            return 1
        }
    }
    return 0
}

proc place_merged_drivers {nets prefix} {
    global block
    set merge_moved [dict create]
    foreach iterm $::merge_moved_loads {
        dict set merge_moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
    set changed [dict create]
    set moved 0
    set copied 0
    foreach net $nets {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        lassign [$driver getLocation] dx dy
        set far {}
        set near {}
        set dummies {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            if {[is_dummy_load $iterm]} {
                lappend dummies $iterm
            } elseif {[crosses_macro $dx $dy $x $y]} {
                lappend far $iterm
            } else {
                lappend near $iterm
            }
        }
        set far_moved [llength [lmap iterm $far {
            expr {[dict exists $merge_moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] ? 1 : [continue]}}]]
        if {!$far_moved} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set cx [expr {int($sum_x / [llength $far])}]
        set cy [expr {int($sum_y / [llength $far])}]
        puts [format "flow: merged net %s: %d loads across a macro (%d moved by the merge), %d near, %d dummy, %.1f um from %s" \
            [$net getName] [llength $far] $far_moved [llength $near] [llength $dummies] \
            [expr {(abs($cx - $dx) + abs($cy - $dy)) / 1000.0}] [$driver getName]]
        foreach pin {A Y} {
            set pin_net [[$driver findITerm $pin] getNet]
            dict set changed [$pin_net getName] $pin_net
        }
        if {![llength $near]} {
            $driver setLocation $cx $cy
            foreach iterm $dummies {
                [$iterm getInst] setLocation $cx $cy
            }
            incr moved
        } else {
            set copy [odb::dbInst_create $block [$driver getMaster] ${prefix}_$copied]
            set copy_net [odb::dbNet_create $block ${prefix}_net_$copied]
            $copy_net setSigType CLOCK
            dict set changed [$copy_net getName] $copy_net
            [$copy findITerm A] connect [[$driver findITerm A] getNet]
            [$copy findITerm Y] connect $copy_net
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation $cx $cy
            $copy setPlacementStatus PLACED
            incr copied
        }
    }
    puts "flow: merged clock nets: $moved drivers moved to their loads across a macro, $copied copied"
    return [dict values $changed]
}
