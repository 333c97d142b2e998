# Procedures of the ECO round on the routed database (flow/srg/eco.tcl)

# The constraints of one mode, read on top of those of the last
# read_sdc adds to what the last read set, and the case analysis that func.sdc puts on scan_en is
# the one setting that shift.sdc does not set again. Read on top of func, shift mode kept scan_en at
# 0, and the round timed no path from scan_en: run O's round read no shift hold miss where its
# sign-off found 22 at FF (scan_en to SE pins, worst -12.0 ps). The case analysis is taken off before
# each read, func.sdc sets it again, and a read of another mode that leaves scan_en constant fails.
proc read_mode_constraints {mode} {
    unset_case_analysis [get_ports scan_en]
    read_constraints $mode
    set held [sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]]
    if {$mode ne "func" && $held ne "X"} {
        fail "scan_en holds $held after the $mode constraints were read"
    }
}

# Detailed route of a round's changes
# The router can stop with DRT-1231 (a pin without an access point) on a net that the round did not
# touch. That pin is connected again, so that both routers take its net up, and the route runs
# again, three times at most. The nets so taken up are added to the dictionary named by
# touched_name (net name to net). Fails on any other stop.
proc eco_detailed_route {drc_file touched_name} {
    upvar 1 $touched_name touched
    global seed
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {tee -variable route_messages [list detailed_route -output_drc $drc_file \
                -or_seed $seed -verbose 1]} route_error]} {
            break
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_messages]
        if {$route_error ne "DRT-1231" || ![llength $pins] || $attempt == 3} {
            fail "the ECO's detailed route stopped: $route_error"
        }
        global_route -start_incremental
        foreach {match pin_name} $pins {
            set slash [string last / $pin_name]
            set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                puts "flow: eco route attempt $attempt stopped at $pin_name; its net is routed again"
                set net [$iterm getNet]
                dict set touched [$net getName] $net
                # Without its wire, and connected again, the net is one that both routers take up anew
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                $iterm disconnect
                $iterm connect $net
            }
        }
        global_route -end_incremental -allow_congestion
    }
}

# Each cell's master and location, by name, before a round's edits
proc eco_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $snapshot
}

# The cells that are new, resized or moved since the snapshot; every other placed cell is locked,
# so that the legalizer moves only the former. Returns the changed cells and the locked ones.
proc eco_lock_unchanged {snapshot} {
    set changed {}
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne
            [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return [list $changed $locked]
}

proc eco_unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# The nets on the given cells, by name: the nets that a repair splits keep the old name on the
# driver's side and take a new one on the loads' side, and both are on a changed cell
proc eco_nets_of {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# extract_parasitics fills the database only; the timer sees the wires once the SPEF is read back,
# for each corner. It also rewrites every wire without the router's patch wires, so a round saves
# its database before its last extraction, and extracts nothing before a route that keeps wires (the
# ECO round removes every signal wire after its first). Without the SPEF the ECO round timed the
# routed block with no wires at all (a latest core_clk register of 216.4 ps where the finish
# stage's extraction reads 346.0).
proc extract_routed {name} {
    global platform_dir build_dir
    if {![info exists ::eco_process_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::eco_process_corner 1
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
    read_routed_parasitics $build_dir/$name.spef
}

# Times the block on an extracted SPEF, at both corners
proc read_routed_parasitics {spef} {
    # Placement estimates first, so that the nets which a round's repairs change get estimates
    # when they are timed again. With the SPEF alone the timer gave them no wires (EST-0027): in
    # run G the hold repair timed the round's own clock split that way and met +5.0 ps where the
    # routed block then read -16.3. On run G's ECO database, with the estimates first, the same
    # repair ran without the warning.
    estimate_parasitics -placement
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# Setup and hold misses in the functional mode, hold misses in the shift mode, and slew and
# capacitance misses
proc eco_violations {} {
    set counts [dict create]
    dict set counts setup_func [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000]]
    dict set counts hold_func [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000]]
    dict set counts slew [sta::max_slew_violation_count]
    dict set counts capacitance [sta::max_capacitance_violation_count]
    read_mode_constraints shift
    dict set counts hold_shift [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000]]
    read_mode_constraints func
    return $counts
}

# Hold endpoints at or under each of the given slacks (ps), in the functional and shift modes, and
# the names of the missed ones
proc hold_profile {limits} {
    set profile {}
    set missed {}
    foreach mode {func shift} {
        read_mode_constraints $mode
        set slacks {}
        foreach path [find_timing_paths -path_delay min -slack_max [lindex $limits end] -group_path_count 100000] {
            set slack [expr {[$path slack] * 1e12}]
            lappend slacks $slack
            if {$slack < 0} {
                lappend missed [format "%s %s %.3f" $mode [get_full_name [$path pin]] $slack]
            }
        }
        foreach limit $limits {
            lappend profile "$mode<$limit [llength [lmap slack $slacks {expr {$slack < $limit ? 1 : [continue]}}]]"
        }
    }
    read_mode_constraints func
    return [list [join $profile {, }] $missed]
}

proc report_hold_profile {when} {
    lassign [hold_profile {0 1 2 5}] profile missed
    puts "flow: eco $when: hold endpoints under each slack (ps): $profile"
    foreach line $missed {
        puts "flow: eco $when: hold missed: $line ps"
    }
}
