# Clock wires across a macro column, for the ECO round on the routed parasitics
#
# The macros block M1 to M4 and M5 and M7 run north to south, so a clock wire from a tree buffer on
# one side of a macro column to loads on the other goes round the column's end on M5. On run J's
# routed block every core_clk register later than 350 ps sat below one such net:
# clknet_5_6__leaf_core_clk_regs, driven from x = 77.8 um on the west edge of stream 2's bank 0
# (x = 81.1 to 97.8 um), whose six leaf buffers all stand east of it. Its wire carried 53.4 fF, its
# leaf buffers saw 215 to 240 ps of slew and 66 to 74 ps of wire delay, and took 50 ps each where
# 22 ps is usual. The tree stage's placement estimates, which know no macro, saw 25 ps there.
#
# A load pin of a clock tree buffer over the slew limit, and over half the worst load slew of its
# net, is a far load. A buffer whose loads are all far, but for the tree builder's dummy loads,
# moves to the centre of its far loads and takes its dummy loads with it: the wire across the
# column then carries one buffer input instead of the whole net. A buffer with near loads as well
# gets a copy of the same cell on its own input net, at the centre of the far loads, and the copy
# drives them: unlike a buffer inserted after it, a copy adds no stage. Clock gates are neither
# moved nor copied. The round applies this to core_clk's tree alone: cfg_clk's latest register
# has some 95 ps to its limit, and its mean must follow core_clk's, which the round sets on the
# extracted parasitics before any clock net changes (in a trial that also changed cfg_clk's tree,
# the estimates of its changed nets had it 36 ps early, the two root buffers added for that left its
# routed mean 30.3 ps after core_clk's). Returns the nets whose pins moved or changed and the new
# nets; the caller legalizes and times them anew.

# The nets of one clock's tree, from its port through buffers, inverters and clock gates
proc clock_tree_nets {port} {
    global block
    set nets [dict create]
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|ICG)} $master]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

# Slew at every input pin on a clock net of the given tree that a buffer drives, in ps, by net
proc clock_load_slews {tree} {
    global block
    set found [dict create]
    foreach net [dict values $tree] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [get_pins -quiet "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
            if {![llength $pin]} {
                fail "clock load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not known to the timer"
            }
            set slew [get_property $pin slew_max]
            if {$slew eq ""} {
                fail "clock load [get_full_name $pin] has no slew"
            }
            lappend loads [list $iterm $slew]
        }
        dict set found [$net getName] [list $driver $loads]
    }
    return $found
}

proc is_dummy_load {iterm} {
    set inst [$iterm getInst]
    return [expr {[string match clkload* [$inst getName]] && [$inst getFirstOutput] ne "NULL"
        && [[$inst getFirstOutput] getNet] eq "NULL"}]
}

proc fix_clock_crossings {port limit prefix} {
    global block
    set moves {}
    set copies {}
    dict for {name entry} [clock_load_slews [clock_tree_nets $port]] {
        lassign $entry driver loads
        set worst [tcl::mathfunc::max 0.0 {*}[lmap item $loads {lindex $item 1}]]
        if {$worst <= $limit} {
            continue
        }
        set far {}
        set near {}
        set dummies {}
        foreach item $loads {
            lassign $item iterm slew
            if {$slew > $limit && $slew > $worst / 2.0} {
                lappend far $iterm
            } elseif {[is_dummy_load $iterm]} {
                lappend dummies $iterm
            } else {
                lappend near $iterm
            }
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
        lassign [$driver getLocation] dx dy
        set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / 1000.0}]
        puts [format "flow: clock crossing on %s: %d far loads (worst %.0f ps), %d near, %d dummy, %.1f um from %s" \
            $name [llength $far] $worst [llength $near] [llength $dummies] $distance [$driver getName]]
        if {![llength $near]} {
            lappend moves [list $driver $dummies $cx $cy]
        } else {
            lappend copies [list $driver $far $cx $cy]
        }
    }
    set changed [dict create]
    foreach item $moves {
        lassign $item driver dummies cx cy
        foreach pin {A Y} {
            set net [[$driver findITerm $pin] getNet]
            dict set changed [$net getName] $net
        }
        $driver setLocation $cx $cy
        foreach iterm $dummies {
            [$iterm getInst] setLocation $cx $cy
        }
    }
    set count 0
    foreach item $copies {
        lassign $item driver far cx cy
        foreach pin {A Y} {
            set net [[$driver findITerm $pin] getNet]
            dict set changed [$net getName] $net
        }
        set copy [odb::dbInst_create $block [$driver getMaster] ${prefix}_$count]
        set net [odb::dbNet_create $block ${prefix}_net_$count]
        $net setSigType CLOCK
        dict set changed [$net getName] $net
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
        incr count
    }
    puts "flow: clock crossings: [llength $moves] buffers moved to their loads, $count copied"
    return [dict values $changed]
}
