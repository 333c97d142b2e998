# Procedures shared by the openroad stages

proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

proc stage_begin {name} {
    global stage_name stage_start threads
    set stage_name $name
    set stage_start [clock milliseconds]
    set_thread_count $threads
    puts "flow: stage $name"
}

proc stage_end {} {
    global stage_name stage_start
    set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
    puts [format "flow: stage %s done in %.1f s" $stage_name $seconds]
}

# Liberty for one corner, or several with -corner
proc read_libraries {corner_names} {
    global macro_libs

    # The kit's sequential cells carry timing groups on outputs that the timer skips
    suppress_message STA 1212
    if {[llength $corner_names] > 1} {
        define_corners {*}$corner_names
    }
    foreach corner $corner_names {
        set corner_args [expr {[llength $corner_names] > 1 ? [list -corner $corner] : {}}]
        foreach file [concat [corner_libs $corner] $macro_libs] {
            read_liberty {*}$corner_args $file
        }
    }
}

proc read_views {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
}

proc load_stage {name {corner_names ss}} {
    global build_dir
    read_libraries $corner_names
    read_db $build_dir/$name.odb
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb.tmp
    file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

# The kit's track and RC settings, less the layers that this stack removes
proc kit_lines {file} {
    set tech [ord::get_db_tech]
    set lines {}
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[regexp {(?:make_tracks|-layer|-via)\s+(\w+)} $line -> layer] && [$tech findLayer $layer] eq "NULL"} {
            continue
        }
        lappend lines $line
    }
    close $in
    return $lines
}

proc make_block_tracks {} {
    global platform_dir
    foreach line [kit_lines $platform_dir/openRoad/make_tracks.tcl] {
        eval $line
    }
}

proc set_parasitic_model {} {
    global platform_dir top_routing_layer
    foreach line [kit_lines $platform_dir/setRC.tcl] {
        eval $line
    }
    set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

    # Clock wires run on M5 to M7, with 19 ohm/um where the kit assumes 51
    set_wire_rc -clock -layer M5
}

# Reads a mode's SDC and fails on any object that matches nothing
proc read_constraints {mode} {
    global sdc_files
    tee -variable messages -quiet [list read_sdc $sdc_files($mode)]
    puts -nonewline $messages
    set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
    if {[llength $unmatched]} {
        fail "$sdc_files($mode) names objects that do not exist: [join $unmatched {; }]"
    }
}

proc spare_tied {inst} {
    if {$inst eq "NULL"} {
        return 0
    }
    set net [[$inst findITerm CLK] getNet]
    expr {$net ne "NULL" && [string match spare_*_low [$net getName]]}
}

# Fails on unconstrained endpoints, unclocked registers and the like
# A spare flip-flop's clock pin is tied low (flow/srg/spares.tcl), so the timer lists it as
# unclocked. Such a pin is left out of the list when its net is a spare tie net, and nothing else is.
proc check_constrained {} {
    tee -variable messages -quiet {check_setup -verbose}
    set kept {}
    set spares 0
    foreach line [split [string trimright $messages] \n] {
        if {[regexp {^\s+(spare_\d+_dff_\d+)/CLK$} $line -> inst_name]
            && [spare_tied [[ord::get_db_block] findInst $inst_name]]} {
            incr spares
            continue
        }
        lappend kept $line
    }
    set text {}
    foreach line $kept {
        if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
            set header $line
            continue
        }
        if {[info exists header]} {
            if {[regexp {^\s} $line]} {
                lappend text $header
            }
            unset header
        }
        lappend text $line
    }
    puts "flow: check_setup: $spares spare flip-flop clock pins tied low"
    if {[llength $text]} {
        puts [join $text \n]
        fail "check_setup reports problems"
    }
}

proc fail_unless_legal {} {
    if {[catch {check_placement -verbose} message]} {
        fail "placement is not legal: $message"
    }
}

# Every macro inside the core, fixed, on the manufacturing grid and clear of every other macro
proc fail_unless_macros_legal {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} {
            fail "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
            || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {[$box xMin] % max($grid, 1) || [$box yMin] % max($grid, 1)} {
            fail "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fail "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
}

proc fail_unless_supplied {} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "check_power_grid $net: $message"
        }
    }
}

proc standard_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Cell count, area and threshold mix, printed and kept beside the database
proc report_cells {name} {
    global build_dir slvt_limit_pct
    set count 0
    set slvt 0
    set area 0.0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [standard_cells] {
        set master [$inst getMaster]
        incr count
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set slvt_pct [expr {$count ? 100.0 * $slvt / $count : 0.0}]
    set line [format "%s: %d cells, %.0f um2, SLVT %.1f%%" $name $count $area $slvt_pct]
    puts "flow: $line"
    set out [open $build_dir/$name.cells w]
    puts $out $line
    close $out
    if {$slvt_pct > $slvt_limit_pct} {
        fail "SLVT is $slvt_pct% of cells, above $slvt_limit_pct%"
    }
}

proc report_timing_summary {name} {
    global build_dir
    set out $build_dir/$name.timing
    report_tns > $out
    report_wns >> $out
    report_worst_slack -max >> $out
    report_worst_slack -min >> $out
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $out
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $out
    puts "flow: [string trim [exec head -2 $out]]"
}

# Placement guides
# The global placer keeps only hard fences, so the floorplan's guides act through temporary nets.
# Each guide's scan flops are tied by their free SI pins, a few dozen to a net, to four fixed
# anchors at the guide's corners. Such a net's bounding box is the guide's own while its members
# lie inside, so a member feels a pull only once it leaves. The placer ignores nets of high fanout,
# hence the small nets, and its timing repair must leave them alone. Nets and anchors go before
# the chains are stitched.
proc guide_nets_create {{members_per_net 8}} {
    set block [ord::get_db_block]
    set anchor_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set tied 0
    set nets 0
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "SUGGESTED"} {
            continue
        }
        set box [lindex [$region getBoundaries] 0]
        set x1 [expr {[$box xMax] - [$anchor_master getWidth]}]
        set y1 [expr {[$box yMax] - [$anchor_master getHeight]}]
        set corners [list [$box xMin] [$box yMin] $x1 [$box yMin] [$box xMin] $y1 $x1 $y1]
        set free {}
        foreach inst [$region getRegionInsts] {
            set pin [$inst findITerm SI]
            if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
                lappend free $pin
            }
        }
        for {set first 0} {$first < [llength $free]} {incr first $members_per_net} {
            set net [odb::dbNet_create $block guide_[$region getName]_$nets]
            set corner 0
            foreach {x y} $corners {
                set anchor [odb::dbInst_create $block $anchor_master guide_anchor_${nets}_$corner]
                $anchor setLocation $x $y
                $anchor setPlacementStatus FIRM
                [$anchor findITerm [expr {$corner ? "A" : "Y"}]] connect $net
                incr corner
            }
            foreach pin [lrange $free $first [expr {$first + $members_per_net - 1}]] {
                $pin connect $net
                incr tied
            }
            foreach iterm [$net getITerms] {
                if {[string match guide_anchor_* [[$iterm getInst] getName]]} {
                    [$iterm getInst] setDoNotTouch 1
                }
            }
            $net setDoNotTouch 1
            incr nets
        }
    }
    puts "guides: $tied scan flops tied to their guides by $nets nets"
}

proc guide_nets_remove {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {![string match guide_* [$net getName]]} {
            continue
        }
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match guide_anchor_* [$inst getName]]} {
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
            } else {
                $iterm disconnect
            }
        }
        odb::dbNet_destroy $net
    }
}

# The worst setup paths as a short table: slack, logic levels, start and end.
# Levels count the cell outputs on the path after its startpoint.
proc report_worst_paths {name {count 20}} {
    global build_dir
    set out [open $build_dir/$name.paths w]
    puts $out [format "%10s %6s  %s" "slack ps" levels "startpoint -> endpoint"]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
        set levels 0
        foreach point [lrange [get_property $path_end points] 1 end] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
                incr levels
            }
        }
        puts $out [format "%10.1f %6d  %s -> %s" [get_property $path_end slack] $levels \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    close $out
}
