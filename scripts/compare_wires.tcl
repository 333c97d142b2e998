# Wire of every net in two databases, net by net

package require md5

proc compare_fail {message} {
    puts "FAIL compare_wires: $message"
    exit 1
}

# Shapes of one regular wire as sorted text: segments by their end points and extensions, vias by
# name and place, patches by their absolute boxes. A wire that is only encoded anew gives the same
# text only if its paths are split at the same points.
proc wire_shapes {wire} {
    # The decoder gives no patch box to Tcl, so the patches are read from the raw wire, in order
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
    }
    if {![info exists ::wire_decoder]} {
        set ::wire_decoder [odb::dbWireDecoder]
    }
    set decoder $::wire_decoder
    $decoder begin $wire
    set shapes {}
    set layer ""
    set rule ""
    set point {}
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        switch $op {
            0 - 1 - 2 - 3 {
                set layer [[$decoder getLayer] getName]
                set rule ""
                set point {}
            }
            4 - 5 {
                if {$op == 4} {
                    lassign [$decoder getPoint] x y
                    set extension -
                } else {
                    lassign [$decoder getPoint_ext] x y extension
                }
                if {[llength $point]} {
                    set ends [lsort [list [list {*}$point] [list $x $y $extension]]]
                    lappend shapes "segment $layer $rule [join $ends { }]"
                }
                set point [list $x $y $extension]
            }
            6 - 7 {
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                lappend shapes "via [$via getName] [lrange $point 0 1]"
                set layer [[$decoder getLayer] getName]
                set point [list {*}[lrange $point 0 1] -]
            }
            8 {
                set patches [lassign $patches patch]
                lassign $patch x1 y1 x2 y2
                lassign $point x y
                lappend shapes "patch $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]"
            }
            11 {
                set rule [[$decoder getRule] getWidth]
            }
        }
    }
    return [lsort $shapes]
}

proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                lappend shapes "via [$via getName] [$box getViaXY]"
            } else {
                lappend shapes "box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    return [lsort $shapes]
}

# Net name to {shape count, md5 of the shapes}; a net without a wire counts 0 shapes
proc wire_digests {block} {
    set digests [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            set shapes [special_shapes $net]
        } elseif {[$net getWire] ne "NULL"} {
            set shapes [wire_shapes [$net getWire]]
        } else {
            set shapes {}
        }
        dict set digests [$net getName] [list [llength $shapes] [md5::md5 -hex [join $shapes \n]]]
    }
    return $digests
}

proc database_block {file} {
    if {![file isfile $file]} {
        compare_fail "database '$file' not found"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        compare_fail "database '$file' has no block"
    }
    return [$chip getBlock]
}

# Nets whose wire is the same, changed or missing on one side, leaving out the given nets
proc compare_digests {before after allowed} {
    set same 0
    set changed {}
    set allowed_changed 0
    dict for {name digest} $before {
        if {![dict exists $after $name]} {
            if {$name ni $allowed} {
                lappend changed "$name (gone)"
            }
            continue
        }
        if {[dict get $after $name] eq $digest} {
            incr same
        } elseif {$name in $allowed} {
            incr allowed_changed
        } else {
            lappend changed "$name ([lindex $digest 0] shapes, now [lindex [dict get $after $name] 0])"
        }
    }
    set added [llength [lmap name [dict keys $after] {expr {[dict exists $before $name] ? [continue] : $name}}]]
    return [list $same $allowed_changed $added $changed]
}

if {[info exists ::env(WIRES_BEFORE)]} {
    set allowed {}
    if {[info exists ::env(WIRES_CHANGED)] && $::env(WIRES_CHANGED) ne ""} {
        if {![file isfile $::env(WIRES_CHANGED)]} {
            compare_fail "net list '$::env(WIRES_CHANGED)' not found"
        }
        set in [open $::env(WIRES_CHANGED)]
        set allowed [string trim [read $in]]
        close $in
    }
    if {![info exists ::env(WIRES_AFTER)]} {
        compare_fail "WIRES_AFTER is not set"
    }
    set start [clock seconds]
    set before [wire_digests [database_block $::env(WIRES_BEFORE)]]
    set after [wire_digests [database_block $::env(WIRES_AFTER)]]
    if {![dict size $before]} {
        compare_fail "$::env(WIRES_BEFORE) has no nets"
    }
    lassign [compare_digests $before $after $allowed] same allowed_changed added changed
    puts "compare_wires: [dict size $before] nets before, [dict size $after] after, $added new;\
 $same the same, $allowed_changed of [llength $allowed] listed nets changed,\
 [llength $changed] other nets changed ([expr {[clock seconds] - $start}] s)"
    foreach line [lrange $changed 0 19] {
        puts "compare_wires: changed $line"
    }
    if {[info exists ::env(WIRES_REPORT)]} {
        set report [open $::env(WIRES_REPORT) w]
        puts $report [join $changed \n]
        close $report
    }
    if {[llength $changed]} {
        compare_fail "[llength $changed] nets outside the list have a different wire, first [lindex $changed 0]"
    }
    puts "compare_wires: every other net has the same wire"
}
