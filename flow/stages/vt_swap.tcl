# Threshold swap on the routed database, after the ECO round and before fill
#
# The ECO round's route moves slack by several ps, and its last extraction can leave a setup miss
# that another round (a full route) would only move again. An LVT cell and its SLVT twin share the
# footprint and the pin shapes, so a swap needs no new wire. This stage reads the ECO round's own
# extraction (eco_after.spef), and while a func path at SS has less than the setup margin, swaps
# the LVT logic cells on it to SLVT, flip-flops and clock cells excepted. SLVT cells are faster at
# FF too, so hold is read in both modes before and after, and the stage fails if a swap made a hold
# slack fall below zero. Fill comes after it, so the fillers take their implant from the swapped
# cells.

source flow/srg/setup.tcl
source flow/lib.tcl
source flow/srg/eco_route.tcl
stage_begin vt_swap

load_stage eco {ss ff}
set ::clock_tree_built 1
read_mode_constraints func
set_parasitic_model
set_propagated_clock [all_clocks]
read_routed_parasitics $build_dir/eco_after.spef

set setup_margin 8.0
set max_rounds 8

# The SLVT twin of a logic cell, or "" where the cell is no LVT logic cell or has no twin
proc slvt_twin {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(.+)_ASAP7_75t_L$} $name -> base]} {
        return ""
    }
    if {[regexp {^(ICG|DFF|SDF|ASYNC|DHL|DLL|TAPCELL|TIE|DECAP|FILLER)} $base]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}

proc worst_slack {kind} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
    return [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : 1e9}]
}

proc hold_by_mode {} {
    set slacks {}
    foreach mode {func shift} {
        read_mode_constraints $mode
        lappend slacks $mode [worst_slack min]
    }
    read_mode_constraints func
    return $slacks
}

set block [ord::get_db_block]
set hold_before [hold_by_mode]
set setup_before [worst_slack max]
puts [format "flow: vt_swap before: setup %.2f ps, hold func %.2f ps, shift %.2f ps" $setup_before \
    [dict get $hold_before func] [dict get $hold_before shift]]

set swapped {}
for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        break
    }
    set round_swaps 0
    foreach path_end $ends {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set twin [slvt_twin $inst]
            if {$twin ne ""} {
                puts "flow: vt_swap round $round: [$inst getName] [[$inst getMaster] getName] -> [$twin getName]"
                $inst swapMaster $twin
                lappend swapped [$inst getName]
                incr round_swaps
            }
        }
    }
    set setup_now [worst_slack max]
    puts [format "flow: vt_swap round %d: %d paths under %.1f ps, %d cells swapped, setup now %.2f ps" \
        $round [llength $ends] $setup_margin $round_swaps $setup_now]
    if {$round_swaps == 0} {
        break
    }
}

set hold_after [hold_by_mode]
set setup_after [worst_slack max]
puts [format "flow: vt_swap after: %d cells to SLVT; setup %.2f ps, hold func %.2f ps, shift %.2f ps" \
    [llength $swapped] $setup_after [dict get $hold_after func] [dict get $hold_after shift]]
foreach mode {func shift} {
    if {[dict get $hold_after $mode] < min(0.0, [dict get $hold_before $mode])} {
        fail [format "the swaps took %s hold from %.2f to %.2f ps" $mode [dict get $hold_before $mode] \
            [dict get $hold_after $mode]]
    }
}
if {$setup_after < min(0.0, $setup_before)} {
    fail [format "setup fell from %.2f to %.2f ps" $setup_before $setup_after]
}
if {$setup_after < 0} {
    puts [format "flow: vt_swap left setup at %.2f ps: no LVT logic cell is left on the worst path" $setup_after]
}
fail_unless_legal
save_stage vt_swap
report_timing_summary vt_swap
stage_end
