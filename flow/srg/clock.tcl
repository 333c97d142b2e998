# SRG clock trees: core_clk and cfg_clk from the north centre on SLVT buffers

# Macro clock gates beside their pins (flow/srg/macro_gates.tcl)
source flow/srg/macro_gates.tcl
source flow/srg/buffers.tcl
set block [ord::get_db_block]
set moved [macro_gates_to_pins]
puts "clock: $moved macro clock gates moved beside their clock pins"
detailed_placement

# SLVT clock gates
# On LVT cells the core tree's latest register arrived at 429 ps against the specification's 350,
# and on SLVT buffers alone at 409 ps. The clock gates (418 at W = 4) sit in every gated branch, so they take
# the faster cells too. They are 418 of some 80,000 cells at W = 4.
set swapped 0
foreach inst [$block getInsts] {
    if {[regexp {^(ICGx\d+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        incr swapped
    }
}
puts "clock: $swapped clock gates swapped to SLVT"

# Macro clock gates drive a macro clock pin each, which the tree builder leaves unbuffered (one
# sink). On the ICGx2 that synthesis gives the packet buffers' read gates, their rclk pins saw
# 110 ps of slew at TT in the first W = 4 tree, against sign-off's 60. Every gate in front of a
# macro clock pin takes the ICGx5.
set macro_gates 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach pin [$macro getITerms] {
        if {[[$pin getMTerm] getName] ni {clk rclk wclk} || [$pin getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$pin getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                [$driver getInst] swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
                incr macro_gates
            }
        }
    }
}
detailed_placement
puts "clock: $macro_gates macro clock gates on ICGx5"

# Trees
# The wire model names M5 for clock nets (set_parasitic_model), where the kit assumes 51 ohm/um.
# The builder puts the clock gates on a tree of their own, grouped by its macro clustering, and
# balances the register tree against the gated branches with delay buffers. Its default groups of
# four gates up to 168 um across gave long gate nets, and every register waited for them.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers -sink_clustering_enable \
    -macro_clustering_size 40 -macro_clustering_max_diameter 20

# Long clock wires get repeaters. In the first W = 4 tree an upper net of nine sinks spread over
# some 60 um gave its clock gates 110 ps of slew at TT. The repair's own length limit was 151 um. In
# run E one upper core_clk net of eight loads (clknet_3_1_0_core_clk) was routed with 224 um of M4
# to M6 and brought its farthest load 168 ps of slew and 52.8 ps of wire delay, where the placement
# estimate read 60 ps and 14.4 ps; its registers became the latest of the routed tree (346.0 ps
# against 299.6 estimated), while nine in ten registers arrived 10 to 20 ps earlier routed than
# estimated. Repeaters every 80 um were tried in run F's tree stage: every trunk took more buffers,
# the mean register rose from 293 to 315 ps and the trims left the latest at 356.8 ps on the
# estimates, over the limit. The repair keeps its own limit, and the ECO stage splits the clock nets
# that come out slow once routed, judged on the extracted parasitics.
repair_clock_nets

# The root buffer stands in the middle of the die, 91 um below the clock pin, and the port's
# driver (BUFx4 in the constraints) took that wire: the root buffer's output came 78 ps after the
# pin. A BUFx16f beside the pin now drives it.
set pin_box [[$block findBTerm core_clk] getBBox]
insert_buffer -net [get_nets [[[$block findBTerm core_clk] getNet] getName]] -buffer_cell BUFx16f_ASAP7_75t_SL \
    -location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}] [expr {[$pin_box yMin] / 1000.0 - 3.0}]] \
    -buffer_name core_clk_pin_buffer -net_name core_clk_root
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Late arrival of the rising clock at every register and macro clock pin of a clock, at one corner
proc clock_sink_arrivals {clock_name corner} {
    sta::worst_slack_cmd max
    set pins [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical {*/clk */rclk */wclk}]]
    set arrivals [dict create]
    foreach pin $pins {
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]
                && $path_corner eq $corner && $clock eq $clock_name} {
                dict set arrivals [get_full_name $pin] [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    return $arrivals
}

# The earliest of those arrivals below a clock net, through tree buffers and clock gates
proc earliest_sink_below {net arrivals} {
    set earliest 1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        set output [$inst getFirstOutput]
        if {[dict exists $arrivals $name]} {
            set earliest [expr {min($earliest, [dict get $arrivals $name])}]
        } elseif {$output ne "NULL" && [$output getNet] ne "NULL"
            && ([string match *buf_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]])} {
            set earliest [expr {min($earliest, [earliest_sink_below [$output getNet] $arrivals])}]
        }
    }
    return $earliest
}

# Surplus delay buffers
# The balancing pads some branches past the mean by whole buffers (four delay buffers, 110 ps, on
# the latest register). A delay buffer goes again when every sink below it stays within 30 ps
# under the mean arrival without it.
for {set round 0} {$round < 4} {incr round} {
    set arrivals [clock_sink_arrivals core_clk ss]
    set values [dict values $arrivals]
    set floor [expr {[tcl::mathop::+ {*}$values] / [llength $values] - 30.0}]
    set surplus {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} {
            continue
        }
        set upstream 0
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] getName] in $surplus} {
                set upstream 1
            }
        }
        if {$upstream} {
            continue
        }
        if {[earliest_sink_below [[$inst findITerm Y] getNet] $arrivals] - 25.0 >= $floor} {
            lappend surplus [$inst getName]
        }
    }
    puts [format "clock: %d surplus delay buffers, latest sink %.1f ps" [llength $surplus] \
        [tcl::mathfunc::max {*}$values]]
    if {![llength $surplus]} {
        break
    }
    foreach name $surplus {
        remove_buffer [$block findInst $name]
    }
    estimate_parasitics -placement
}

# Late branches
# After the balancing the latest core_clk registers still arrive some 35 ps over the specification's
# 350 ps (383 ps without derates in the first upright run), behind delay buffers that pad whole
# branches. Those buffers go one at a time, the one above the most sinks later than 325 ps first,
# as long as no sink below it ends up more than 45 ps before the mean. The aim is 330 ps at SS, so
# that the repair and ECO buffers that follow keep the 350 ps limit. Arrivals are read without the
# OCV derates, as the insertion check reads them.
proc arrivals_below {net arrivals} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        set output [$inst getFirstOutput]
        if {[dict exists $arrivals $name]} {
            lappend found [dict get $arrivals $name]
        } elseif {$output ne "NULL" && [$output getNet] ne "NULL"
            && ([string match *buf_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]])} {
            set found [concat $found [arrivals_below [$output getNet] $arrivals]]
        }
    }
    return $found
}

set late_limit 325.0
set trimmed 0
unset_timing_derate
for {set round 0} {$round < 16} {incr round} {
    set arrivals [clock_sink_arrivals core_clk ss]
    set values [dict values $arrivals]
    set floor [expr {[tcl::mathop::+ {*}$values] / [llength $values] - 45.0}]
    set latest [tcl::mathfunc::max {*}$values]
    if {$latest <= $late_limit} {
        break
    }
    set chosen ""
    set chosen_late 0
    foreach inst [$block getInsts] {
        if {![string match delaybuf_*core_clk* [$inst getName]]} {
            continue
        }
        set below [arrivals_below [[$inst findITerm Y] getNet] $arrivals]
        set late [llength [lmap value $below {expr {$value > $late_limit ? 1 : [continue]}}]]
        if {$late > $chosen_late && [tcl::mathfunc::min {*}$below] - 22.0 >= $floor} {
            set chosen $inst
            set chosen_late $late
        }
    }
    if {$chosen eq ""} {
        break
    }
    remove_buffer $chosen
    incr trimmed
    estimate_parasitics -placement
}
# Early leaves
# The balancing leaves whole leaf nets early (the first W = 4 tree spread its registers from 260 to
# 355 ps). A leaf net whose registers arrive on average more than 20 ps before the mean, none of
# them after it, gets a BUFx4 in front of its loads, about 15 ps, which also takes hold buffers off
# its paths. Three rounds at most, each measured again.
set balanced 0
for {set round 0} {$round < 3} {incr round} {
    set arrivals [clock_sink_arrivals core_clk ss]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    array unset leaf
    dict for {name arrival} $arrivals {
        lappend leaf([get_full_name [get_nets -of_objects [get_pins $name]]]) $arrival
    }
    set early {}
    foreach net [array names leaf] {
        set leaf_mean [expr {[tcl::mathop::+ {*}$leaf($net)] / [llength $leaf($net)]}]
        if {$leaf_mean < $mean - 20.0 && [tcl::mathfunc::max {*}$leaf($net)] < $mean} {
            lappend early $net
        }
    }
    puts [format "clock: round %d, mean %.1f ps, %d early leaf nets" $round $mean [llength $early]]
    if {![llength $early]} {
        break
    }
    foreach net $early {
        insert_buffer -net [get_nets $net] -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name clock_leaf_delay_$balanced \
            -net_name clock_leaf_delay_net_$balanced
        incr balanced
    }
    detailed_placement
    estimate_parasitics -placement
}

set values [dict values [clock_sink_arrivals core_clk ss]]
puts [format "clock: %d delay buffers above late branches removed, %d leaf delays, latest sink %.1f ps without derates" \
    $trimmed $balanced [tcl::mathfunc::max {*}$values]]
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# cfg_clk follows core_clk
# Every crossing pays the difference of the two mean insertions, so the shorter cfg_clk tree gets
# buffers right after its pin until it arrives within 30 ps of core_clk at the slow corner. We aim
# at 12 ps: the mean here is over registers with the derates on, and the clock gates that the
# check also counts are a tenth of cfg_clk's sinks (a 29.7 ps gap here read 36.6 ps there). Each
# BUFx4 there adds about 24 ps, so they go in by that estimate and each pass measures again.
# A buffer and its net never share a name: run E named both cfg_clk_delay_N, and in its extracted
# SPEF the net's inner nodes (name:index) read back as pins of the buffer, 225 of them not found.
set ::clock_tree_built 1
set core_mean [mean_clock_arrival core_clk ss]
set cfg_mean [mean_clock_arrival cfg_clk ss]
puts [format "clock: mean insertion core_clk %.1f ps, cfg_clk %.1f ps" $core_mean $cfg_mean]
set root_net [[[$block findBTerm cfg_clk] getNet] getName]
set inserted 0
while {$core_mean - $cfg_mean > 12.0 && $inserted < 16} {
    set count [expr {max(1, int(ceil(($core_mean - $cfg_mean - 12.0) / 24.0)))}]
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -net [get_nets $root_net] -buffer_cell BUFx4_ASAP7_75t_SL \
            -buffer_name cfg_clk_delay_$inserted -net_name cfg_clk_delay_net_$inserted
        incr inserted
    }
    estimate_parasitics -placement
    set cfg_mean [mean_clock_arrival cfg_clk ss]
    puts [format "clock: cfg_clk %.1f ps after %d root buffers" $cfg_mean $inserted]
}
