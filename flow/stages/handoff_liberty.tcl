# Timing models at one corner (CORNER=ss or ff, func mode): written by the timer, then set to the block's figures

source flow/stages/handoff_common.tcl
set corner $::env(CORNER)
set step $::env(MODEL_STEP)
set written $handoff_dir/model/${design}_${corner}_written.lib

# Each corner is written in a session of its own with only its Liberty loaded. With several
# corners loaded, the fast model took the slow corner's clock-to-output.
if {$step eq "write"} {
    stage_begin handoff_liberty_$corner
    handoff_load_views $corner
    check_constrained
    file mkdir $handoff_dir/model
    write_timing_model -library_name ${design}_$corner -cell_name $design $written
    puts "flow: handoff: model/[file tail $written]"
    stage_end
    exit
}

# The written model cannot go to the top as it is. write_timing_model sets the SDC's derates aside
# while it times the block, turns the reset pins' max-delay bounds into setup arcs that credit the
# synchronizer's clock insertion, and gives each clock-to-output arc one table from the latest
# paths, so it is optimistic for setup, hold and the earliest clock-to-output. We read it into a top
# (sta only links a second design), time it at every port and move each arc onto the block's own
# figure. The late view takes the latest clock-to-output and the early view the earliest, and both
# carry the same setup and hold arcs.
set block_file $handoff_dir/compare/block_$corner.tcl
if {![file isfile $block_file]} {
    fail "$block_file not found"
}
source $block_file
model_top $corner $written "" $block_means $handoff_dir/model/${design}_top_$corner.v

# Block derates on the output drivers
set derates {}
foreach command [sdc_commands $handoff_views_sdc] {
    if {[lindex $command 0] eq "set_timing_derate" && [llength $command] == 4 && [lindex $command 3] eq "-cell_delay"} {
        dict set derates [string trimleft [lindex $command 1] -] [lindex $command 2]
    }
}
if {![dict exists $derates early] || ![dict exists $derates late]} {
    fail "$handoff_views_sdc sets no early and late cell derate"
}

# New value of each table entry as offset + scale * written value, for each view.
# Setup and hold constraints move by the difference between model and block. A clock-to-output
# table is moved onto the block's figure at the load that the top presents (the SDC's load and
# the pin), and its slope on load is scaled by the block's cell derate.
set changes {}
set largest {setup 0.0 hold 0.0 output_max 0.0 output_min 0.0}
set ports [dict keys $block_figures]
foreach port $ports {
    set block [dict get $block_figures $port]
    set model [port_figures $port]
    set direction [dict get $block direction]
    foreach side {max min} {
        foreach edge {rise fall} {
            set block_figure [dict get $block $side $edge]
            set model_figure [dict get $model $side $edge]
            if {$block_figure eq ""} {
                continue
            }
            if {$model_figure eq ""} {
                fail "$port: the block has a $side path for a $edge at the pin and the written model none"
            }
            lassign $block_figure block_value - - block_clock
            lassign $model_figure model_value - - model_clock
            if {$block_clock ne $model_clock} {
                fail "$port: $side $edge clocked by $block_clock in the block and $model_clock in the model"
            }
            set difference [expr {$model_value - $block_value}]
            if {$direction eq "input" && $side eq "max"} {
                set kind setup
                set key [list $port setup_rising ${edge}_constraint]
                dict set changes $key late [list $difference 1.0]
                dict set changes $key early [list $difference 1.0]
            } elseif {$direction eq "input"} {
                set kind hold
                set key [list $port hold_rising ${edge}_constraint]
                dict set changes $key late [list [expr {-$difference}] 1.0]
                dict set changes $key early [list [expr {-$difference}] 1.0]
            } else {
                set kind [expr {$side eq "max" ? "output_max" : "output_min"}]
                set view [expr {$side eq "max" ? "late" : "early"}]
                set scale [dict get $derates $view]
                dict set changes [list $port rising_edge cell_$edge] $view \
                    [list [expr {$block_value - $scale * $model_value}] $scale]
            }
            if {abs($difference) > abs([dict get $largest $kind])} {
                dict set largest $kind $difference
            }
        }
    }
}
if {![dict size $changes]} {
    fail "no arc of the written model has a figure of the block"
}

# One view (late or early) of the written model with the changed tables
proc write_view {written changes view library file} {
    set in [open $written]
    set lines [split [read $in] \n]
    close $in
    set pin ""
    set type ""
    set table ""
    set applied {}
    set out {}
    foreach line $lines {
        if {[regexp {^\s*library\s*\(\s*(\S+)\s*\)} $line -> name]} {
            set line [string map [list $name $library] $line]
        } elseif {[regexp {^\s*comment\s*:} $line]} {
            set line "  comment : \"$view view: [expr {$view eq "late" ? "max" : "min"}] paths\";"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
        } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
            set key [list $pin $type $table]
            if {[dict exists $changes $key $view]} {
                lassign [dict get $changes $key $view] offset scale
                set numbers [join [lmap value [split $numbers ,] {
                    format %.5f [expr {$offset + $scale * [string trim $value]}]
                }] ,]
                set line $head$numbers$tail
                lappend applied $key
            }
        }
        lappend out $line
    }
    set missing {}
    dict for {key views} $changes {
        if {[dict exists $views $view] && $key ni $applied} {
            lappend missing $key
        }
    }
    if {[llength $missing]} {
        fail "[file tail $written] has no table for [join [lrange $missing 0 4] {, }]"
    }
    set handle [open $file.tmp w]
    puts -nonewline $handle [join $out \n]
    close $handle
    file rename -force $file.tmp $file
    return [llength $applied]
}

set late_count [write_view $written $changes late ${design}_$corner $handoff_dir/${design}_$corner.lib]
set early_count [write_view $written $changes early ${design}_${corner}_early $handoff_dir/${design}_${corner}_early.lib]
puts "flow: handoff: ${design}_$corner.lib ($late_count tables) and ${design}_${corner}_early.lib ($early_count tables)\
    at the block's figures over [llength $ports] ports"
puts [format "flow: handoff: written model less block at %s, largest: latest arrival %+.1f, earliest arrival %+.1f,\
    clock to output max %+.1f, min %+.1f ps" $corner {*}[dict values $largest]]
