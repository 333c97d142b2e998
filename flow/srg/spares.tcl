# Spare cells for a metal-only fix

# One cluster: a few gates, an inverter, a buffer and two flip-flops, with a tie cell for all
# their inputs. The flip-flops are plain ones, so no scan chain or chain check counts them.
set spare_kinds {
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2 NOR2x1_ASAP7_75t_L 2
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    inv INVx2_ASAP7_75t_L 1
    buf BUFx4f_ASAP7_75t_L 1
    dff DFFHQNx1_ASAP7_75t_L 2
}

# Cluster targets in um: one inside each interface's pin edge, then a lattice over the core, two
# rows to a stripe, plus the middle band
proc spare_targets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x_min [expr {[$core xMin] / double($dbu)}]
    set y_min [expr {[$core yMin] / double($dbu)}]
    set x_max [expr {[$core xMax] / double($dbu)}]
    set y_max [expr {[$core yMax] / double($dbu)}]
    set stripe [expr {($y_max - $y_min) / 4}]
    set targets {}
    foreach {name pattern} {up up_* dn0 dn0_* dn1 dn1_* dn2 dn2_* dn3 dn3_* axi s_axi_*} {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} {
                continue
            }
            set box [$bterm getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            incr count
        }
        if {!$count} {
            fail "spares: no ports match $pattern"
        }
        set x [expr {min(max($sum_x / $count, $x_min + 6.0), $x_max - 12.0)}]
        set y [expr {min(max($sum_y / $count, $y_min + 6.0), $y_max - 6.0)}]
        lappend targets [list $name $x $y]
    }
    for {set x [expr {$x_min + 9.0}]} {$x < $x_max - 5.0} {set x [expr {$x + 24.0}]} {
        for {set row 0} {$row < 8} {incr row} {
            set y [expr {$y_min + $stripe * ($row / 2) + $stripe * (0.25 + 0.5 * ($row % 2))}]
            lappend targets [list lattice $x $y]
        }
        lappend targets [list band $x [expr {$y_min + 2 * $stripe}]]
    }
    return $targets
}


# The free slot of the given width nearest to (x, y), searched over nearby rows and a few um
# either way, in dbu, clear of the fixed spans given by row; empty if there is none
proc spare_slot {x y width fixed} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$row_distance > 8 * $dbu} {
            continue
        }
        set site [$row getSpacing]
        set origin [lindex [$row getOrigin] 0]
        set spans [expr {[dict exists $fixed [$box yMin]] ? [dict get $fixed [$box yMin]] : {}}]
        for {set step 0} {$step < 200} {incr step} {
            set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
            set left [expr {$origin + (($x - $origin) / $site) * $site + $shift}]
            set right [expr {$left + $width}]
            if {$left < [$box xMin] || $right > [$box xMax]} {
                continue
            }
            set clear 1
            foreach span $spans {
                if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                continue
            }
            set distance [expr {$row_distance + abs($shift)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row $left]
            }
            break
        }
    }
    return $best
}

# Creates every cluster, fixed and kept from repair, and writes their list beside the database
proc place_spares {} {
    global spare_kinds tie_lo build_dir
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set tie_master [$db findMaster [lindex $tie_lo 0]]
    set width [$tie_master getWidth]
    foreach {kind master count} $spare_kinds {
        set width [expr {$width + $count * [[$db findMaster $master] getWidth]}]
    }
    set fixed [dict create]
    set row_height [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
    set core_bottom [[$block getCoreArea] yMin]
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            set box [$inst getBBox]
            for {set y [expr {$core_bottom + (([$box yMin] - $core_bottom) / $row_height) * $row_height}]} \
                {$y < [$box yMax]} {incr y $row_height} {
                dict lappend fixed $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    set out [open $build_dir/spares.csv w]
    puts $out "cluster,target,x_um,y_um"
    set cluster 0
    set cells 0
    set spares {}
    set tie_nets {}
    set placed {}
    set area 0.0
    foreach target [spare_targets] {
        lassign $target name x y
        set slot [spare_slot $x $y $width $fixed]
        if {$slot eq ""} {
            continue
        }
        lassign $slot distance row left
        set bottom [[$row getBBox] yMin]

        # Lattice points over a macro fall back to the same free rows, so a slot near a cluster is passed over
        set crowded 0
        foreach {other_x other_y} $placed {
            if {hypot($left - $other_x, $bottom - $other_y) < 6 * $dbu} {
                set crowded 1
                break
            }
        }
        if {$crowded} {
            continue
        }
        lappend placed $left $bottom
        set orient [$row getOrient]
        set prefix spare_$cluster
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        [$tie findITerm [lindex $tie_lo 1]] connect $tie_net
        set members [list $tie]
        foreach {kind master count} $spare_kinds {
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                        $iterm connect $tie_net
                    }
                }
                lappend members $inst
            }
        }
        set position $left
        foreach inst $members {
            $inst setOrient $orient
            $inst setLocation $position $bottom
            $inst setPlacementStatus FIRM
            set master [$inst getMaster]
            set position [expr {$position + [$master getWidth]}]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            incr cells
        }
        lappend spares {*}$members
        lappend tie_nets $tie_net
        dict lappend fixed $bottom [list $left $position]
        puts $out [format "%d,%s,%.3f,%.3f" $cluster $name [expr {$left / double($dbu)}] \
            [expr {$bottom / double($dbu)}]]
        incr cluster
    }
    close $out

    # global_connect passes over dont_touch cells, so the supplies are joined first
    global_connect
    foreach inst $spares {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                fail "spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
        $inst setDoNotTouch 1
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    puts [format "flow: %d spare clusters, %d cells with their ties, %.1f um2" $cluster $cells $area]
    return $cluster
}
