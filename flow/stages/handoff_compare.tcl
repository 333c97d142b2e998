# Liberty read-back at one corner (sta, CORNER=ss or ff): both model views against the block at every port

source flow/stages/handoff_common.tcl
set corner $::env(CORNER)
set compare_dir $handoff_dir/compare

# Other models and another output only for the check's test case
set late [expr {[info exists ::env(MODEL_LATE)] ? $::env(MODEL_LATE) : "$handoff_dir/${design}_$corner.lib"}]
set early [expr {[info exists ::env(MODEL_EARLY)] ? $::env(MODEL_EARLY) : "$handoff_dir/${design}_${corner}_early.lib"}]
set out_base [expr {[info exists ::env(COMPARE_OUT)] ? $::env(COMPARE_OUT) : "$compare_dir/compare_$corner"}]

# A model figure counts as better than the block's only beyond this margin. The models are set to
# the block's figures, so what remains is the rounding of the Liberty values to 1e-5 ps and of
# the timer, which keeps times in single precision (under 1e-3 ps at 2 ns).
set tolerance 0.01

proc check_fail {message} {
    puts "FAIL handoff_compare: $message"
    exit 1
}

foreach file [list $late $early $compare_dir/block_$corner.tcl $handoff_dir/$design.v] {
    if {![file isfile $file]} {
        check_fail "$file not found"
    }
}
source $compare_dir/block_$corner.tcl
model_top $corner $late $early $block_means [file dirname $out_base]/${design}_top_$corner.v

set ports [dict keys $block_figures]
if {![llength $ports]} {
    check_fail "no block figures in $compare_dir/block_$corner.tcl"
}
if {[lsort $ports] ne [lsort [compared_ports]]} {
    check_fail "the block's figures and the model's top have different ports"
}

proc compare_keys {order first second} {
    set difference [expr {[lsearch -exact $order [lindex $first 0]] - [lsearch -exact $order [lindex $second 0]]}]
    return [expr {$difference ? $difference : [string compare [lindex $first 1] [lindex $second 1]]}]
}

proc ps {value {digits 2}} {
    if {$value eq ""} {
        return -
    }
    return [format %.${digits}f $value]
}

# Each figure of each port and transition, with how much better the model is than the block
# (positive is optimistic: a later latest arrival, an earlier earliest arrival, an earlier maximum
# or a later minimum clock to output)
set names {
    input,max "setup, latest arrival" input,min "hold, earliest arrival"
    output,max "clock to output, max" output,min "clock to output, min"
}
set rows {}
set optimistic {}
set worst {}
set counts {compared 0 "no path" 0 "model only" 0}
set largest {}
foreach port $ports {
    set block [dict get $block_figures $port]
    set model [port_figures $port]
    set direction [dict get $block direction]
    if {[dict get $model direction] ne $direction} {
        check_fail "$port is an $direction of the block and an [dict get $model direction] of the model"
    }
    foreach side {max min} {
        set figure [dict get $names $direction,$side]
        set row [list $port $figure]
        set port_worst ""
        set note ""
        foreach edge {rise fall} {
            lassign [dict get $block $side $edge] block_value - block_macro
            lassign [dict get $model $side $edge] model_value
            lappend row [ps $block_value] [ps $model_value]
            if {$block_value eq "" && $model_value eq ""} {
                dict incr counts "no path"
                continue
            }
            if {$model_value eq ""} {
                dict incr counts compared
                lappend optimistic "$port $figure $edge: no path in the model"
                continue
            }
            if {$block_value eq ""} {
                dict incr counts "model only"
                continue
            }
            dict incr counts compared
            set sign [expr {($direction eq "input") == ($side eq "max") ? 1 : -1}]
            set better [expr {$sign * ($model_value - $block_value)}]
            if {$better > $tolerance} {
                lappend optimistic [format "%s %s %s: model %.2f, block %.2f ps" $port $figure $edge \
                    $model_value $block_value]
            }
            if {![dict exists $largest $figure] || $better > [lindex [dict get $largest $figure] 0]} {
                dict set largest $figure [list $better $port $edge]
            }
            if {$port_worst eq "" || $better > $port_worst} {
                set port_worst $better
            }
            if {$block_macro} {
                set note "estimate, through a macro"
            }
            set key [list [port_interface $port] $figure]
            if {![dict exists $worst $key] || $better > [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $better $port $edge $block_value $model_value]
            }
        }
        lappend rows [concat [linsert $row 2 [ps $port_worst 4]] [list $note]]
    }
}
if {![dict get $counts compared]} {
    check_fail "no figure compared"
}

# Full table, and the worst figure of each interface
set out [open $out_base.csv w]
puts $out "Port,Figure,Model better by,Rise block,Rise model,Fall block,Fall model,Note"
foreach row $rows {
    puts $out [join [lmap field $row {if {[string match *,* $field]} {string cat \" $field \"} else {set field}}] ,]
}
close $out
set lines {}
lappend lines "Timing models [file tail $late] (late) and [file tail $early] (early) against the block at $corner (ps)"
lappend lines "Inputs: latest and earliest arrival that meet setup and hold; outputs: latest and earliest clock to output;"
lappend lines "from the clock edge at the block's clock pin. Mean register arrival core_clk\
    [ps [dict get $block_means core_clk]], cfg_clk [ps [dict get $block_means cfg_clk]]."
lappend lines [format "%-14s %-24s %-18s %-5s %9s %9s %12s" interface figure "worst port" edge block model "model better"]
set order {upstream {downstream 0} {downstream 1} {downstream 2} {downstream 3} AXI scan reset other}
foreach key [lsort -command [list compare_keys $order] [dict keys $worst]] {
    lassign [dict get $worst $key] better port edge block_value model_value
    lappend lines [format "%-14s %-24s %-18s %-5s %9.2f %9.2f %12.2f" {*}$key $port $edge $block_value $model_value $better]
}
lappend lines [format "%d ports, %d figures compared, %d with no path in block or model, %d in the model only" \
    [llength $ports] [dict get $counts compared] [dict get $counts "no path"] [dict get $counts "model only"]]
foreach figure [dict values $names] {
    if {[dict exists $largest $figure]} {
        lappend lines [format "%-24s model better by at most %.4f ps (%s, %s)" $figure {*}[dict get $largest $figure]]
    }
}
if {[llength $optimistic]} {
    lappend lines [format "FAIL handoff_compare: model optimistic: %d of %d figures better than the block by more than %.2f ps at %s, first %s" \
        [llength $optimistic] [dict get $counts compared] $tolerance $corner [lindex $optimistic 0]]
} else {
    lappend lines [format "PASS handoff_compare: no model figure better than the block's by more than %.2f ps at %s" \
        $tolerance $corner]
}
set out [open $out_base.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {[llength $optimistic]} {
    exit 1
}
