# Settings and procedures shared by the hand-off scripts (flow/handoff.mk)

source flow/srg/setup.tcl
source flow/lib.tcl

# The views come from the routed database (final). An earlier stage (HANDOFF_STAGE=place, cts,
# global_route) gives early views in a folder of their own, with estimated parasitics and no GDS.
set handoff_stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "final"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set stage_order {place cts global_route detail_route final}
if {$handoff_stage ni $stage_order} {
    fail "HANDOFF_STAGE is $handoff_stage, expected one of $stage_order"
}
set handoff_tree_built [expr {[lsearch $stage_order $handoff_stage] >= [lsearch $stage_order cts]}]
set handoff_routed [expr {$handoff_stage in {detail_route final}}]

# View files
set handoff_spef $handoff_dir/$design.spef
set handoff_views_sdc $handoff_dir/func_views.sdc
set handoff_corners {ss ff}

# Cells that carry no logic: fillers and decaps fill the rows, taps tie the wells
proc physical_masters {patterns} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach pattern $patterns {
                if {[string match $pattern [$master getName]]} {
                    lappend names [$master getName]
                    break
                }
            }
        }
    }
    return $names
}

# Liberty of the named corners, then the stage's database
proc handoff_load {corner_names} {
    global handoff_stage
    load_stage $handoff_stage $corner_names
}

# The hand-off parasitics, at every loaded corner (ASAP7's rules hold one RC set)
proc handoff_read_parasitics {corner_names} {
    global handoff_spef
    if {![file isfile $handoff_spef]} {
        fail "$handoff_spef not found; make handoff writes it first"
    }
    if {[llength $corner_names] > 1} {
        foreach corner $corner_names {
            read_spef -corner $corner $handoff_spef
        }
    } else {
        read_spef $handoff_spef
    }
}

# Every port that the read-back compares: all but the clocks, which the models take as references
proc compared_ports {} {
    set names {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

proc port_interface {name} {
    switch -regexp -matchvar match -- $name {
        {^up_} { return upstream }
        {^(dn[0-9])_} { return "downstream [string index [lindex $match 1] 2]" }
        {^s_axi_} { return AXI }
        {^scan_} { return scan }
        {_rst_n$} { return reset }
    }
    return other
}

# The constraints of an SDC as a list of {command args}, read by a stub interpreter in which
# get_ports returns its patterns and at_mean_arrival its clock, so that the file's own figures
# are taken as written, without a design
proc sdc_commands {file} {
    set child [interp create]
    $child eval {
        set recorded {}
        proc unknown {args} { return "" }
        proc source {args} {}
        proc get_ports {patterns} { return $patterns }
        proc at_mean_arrival {clock} { return [list -clock $clock] }
        foreach command {create_clock set_clock_uncertainty set_driving_cell set_load set_input_delay
                set_output_delay set_case_analysis set_timing_derate} {
            proc $command {args} "lappend ::recorded \[list $command {*}\$args\]"
        }
    }
    set in [open $file]
    set text [read $in]
    close $in
    $child eval $text
    set recorded [$child eval {set recorded}]
    interp delete $child
    return $recorded
}

# Figures at one port for each side (max, min) and transition at the pin (rise, fall), in the
# session's time unit. An input has the latest arrival that meets setup and the earliest that meets
# hold, an output its latest and earliest clock to output, all counted from the clock edge at the
# block's clock pin. Input arrivals are taken at the input of the driving cell that the constraints
# set, as the input delay is. Each figure comes with its slack, its clock and whether the path passes
# a macro (typical view only, so an estimate); a transition without a path has no figure.
proc port_figures {port_name} {
    global macro_masters
    set port [get_ports $port_name]
    set direction [get_property $port direction]
    set figures [dict create direction $direction]
    foreach side {max min} {
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                set path_ends [find_timing_paths -${edge}_from $port -path_delay $side -sort_by_slack]
            } else {
                set path_ends [find_timing_paths -${edge}_to $port -path_delay $side -sort_by_slack]
            }
            if {![llength $path_ends]} {
                dict set figures $side $edge {}
                continue
            }
            set path_end [lindex $path_ends 0]
            set points [get_property $path_end points]
            set slack [get_property $path_end slack]
            set macro 0
            foreach point $points {
                set pin [get_property $point pin]
                if {[string first / [get_full_name $pin]] >= 0
                        && [get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
                    set macro 1
                }
            }
            if {$direction eq "input"} {
                # arrival plus setup slack is the latest arrival; arrival less hold slack the earliest
                set arrival [get_property [lindex $points 0] arrival]
                set value [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
            } else {
                set value [get_property [lindex $points end] arrival]
            }
            dict set figures $side $edge [list $value $slack $macro \
                [get_full_name [get_property $path_end endpoint_clock]]]
        }
    }
    return $figures
}

# One corner's database, parasitics and the views' constraints (without a driving cell on the clock
# ports), with the clocks propagated once the tree is built
proc handoff_load_views {corner} {
    global handoff_tree_built handoff_views_sdc sdc_files
    handoff_load $corner
    handoff_read_parasitics $corner
    if {$handoff_tree_built} {
        set ::clock_tree_built 1
    }
    set sdc_files(views) $handoff_views_sdc
    read_constraints views
    if {$handoff_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# A top with the block alone in sta, its ports wired to top ports of the same names, read with a
# timing model in place of the netlist: the late view for max paths and the early view, when
# given, for min paths. The constraints are those that the model was written from, less derates
# and exceptions, with each port delay moved by its clock's mean register arrival in the block
# (block_means), and the clocks propagated. The top's Verilog is written to top_file.
proc model_top {corner late early block_means top_file} {
    global design handoff_dir handoff_views_sdc
    foreach file [list $late $early $handoff_dir/$design.v] {
        if {$file ne "" && ![file isfile $file]} {
            fail "$file not found"
        }
    }

    foreach file [corner_libs $corner] {
        if {[string match *INVBUF* $file]} {
            read_liberty $file
        }
    }
    if {$early eq ""} {
        read_liberty $late
    } else {
        read_liberty -max $late
        read_liberty -min $early
    }

    set in [open $handoff_dir/$design.v]
    set declarations {}
    set names {}
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        } elseif {[regexp {^\s*(wire|assign|[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\()} $line] && [llength $names]} {
            break
        }
    }
    close $in
    if {![llength $names]} {
        fail "no ports read from $handoff_dir/$design.v"
    }
    file mkdir [file dirname $top_file]
    set out [open $top_file w]
    puts $out "// Written by flow/stages/handoff_common.tcl: the block alone in a top"
    puts $out "module ${design}_top ([join $names {, }]);"
    puts $out [join $declarations \n]
    puts $out "  $design u_$design ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $top_file
    link_design ${design}_top

    set_units -time ps -capacitance fF
    foreach command [sdc_commands $handoff_views_sdc] {
        set name [lindex $command 0]
        set words [lrange $command 1 end-1]
        set objects [lindex $command end]
        switch $name {
            create_clock - set_driving_cell - set_load - set_case_analysis {
                $name {*}$words [get_ports $objects]
            }
            set_clock_uncertainty {
                $name {*}$words [all_clocks]
            }
            set_input_delay - set_output_delay {
                set clock [lindex $words [expr {[lsearch $words -clock] + 1}]]
                set at [expr {[lsearch $words -max] >= 0 ? [lsearch $words -max] : [lsearch $words -min]}]
                set budget [lindex $words $at+1]
                set mean [dict get $block_means $clock]
                lset words $at+1 [expr {$name eq "set_input_delay" ? $budget + $mean : $budget - $mean}]
                $name {*}$words [get_ports $objects]
            }
        }
    }
    set_propagated_clock [all_clocks]
}
