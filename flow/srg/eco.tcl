# SRG ECO: what detailed routing leaves for the routed database to fix
#
# The eco stage (flow/stages/eco.tcl) sources this round on the saved routed database, in a session
# of its own. Parasitics come from the routed wires at the kit's one extraction model, for both
# corners. The
# round places port registers and chain ends as the global placement stage now does, puts each
# macro clock gate beside its pin, splits clock nets whose pins see too much slew, buffers input
# ports that switch without a buffer, and repairs slew, capacitance and hold at SS and FF in the
# functional and shift modes. Only the new, resized and moved cells are legalized; every other cell
# is locked meanwhile. A hold buffer never goes on a clock net. The round measures the latest
# core_clk register before and after and fails if the clock changes took it past the aim. The
# global router follows every change from the first edit on and gives the changed nets new guides.
# Then every signal wire is removed and the detailed router routes the whole block again, on the
# guides of the full route (written back by it) and the new guides of the changed nets.
#
# The router has served no smaller route here. Run G ran this round in the detailed route's own
# session: the router took up the whole die again (55 minutes, a first pass with 4,375 markers), its
# result broke the M2 enclosure rule of V1 22,661 times in sign-off's drc windows where the routed
# block before the round had passed, and 147 of the round's 342 hold-buffer nets were left without
# a wire (the global router's incremental mode had begun after the repairs inserted those buffers,
# so their nets had no guide, and the detailed router skips a net without one). In a session of its
# own, with only the changed nets' wires removed, the router laid new wires over the kept ones:
# 1,115,526 markers at 30% of its first pass (run H's first attempt, stopped there).

set block [ord::get_db_block]
source flow/srg/eco_route.tcl
set insertion_aim 330.0

# The latest arrival of the rising core_clk at a register clock pin, at SS without the derates, in ps
proc latest_core_sink {} {
    unset_timing_derate
    sta::worst_slack_cmd max
    set latest 0.0
    foreach pin [all_registers -clock_pins] {
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]
                && $corner eq "ss" && $clock eq "core_clk"} {
                set latest [expr {max($latest, [$path arrival] * 1e12)}]
            }
        }
        $paths finish
    }
    read_mode_constraints func
    return $latest
}

# Ports that switch, whose net reaches a cell other than a buffer
proc unbuffered_inputs {} {
    global block
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            continue
        }
        if {[llength $loads]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

extract_routed eco_before
set before [eco_violations]
set latest_before [latest_core_sink]
puts "flow: eco before: [join [lmap {key value} $before {string cat $key " " $value}] {, }];\
 unbuffered inputs [llength [unbuffered_inputs]]; latest core_clk sink [format %.1f $latest_before] ps"

set before_insts [eco_snapshot]

# The global router follows the changes from here on. The legalizer's grid must exist before
# insert_buffer places a buffer (the global_route stage gives the reason), hence a first
# detailed_placement, which moves nothing on the routed placement; a cell that it did move would
# count as changed below.
global_route -start_incremental
detailed_placement

# Port buffers
foreach name [unbuffered_inputs] {
    if {[string match *clk* $name]} {
        continue
    }
    insert_buffer -net [get_nets [[[$block findBTerm $name] getNet] getName]] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name eco_port_buffer_[string map {[ _ ] {}} $name] -net_name eco_port_net_[string map {[ _ ] {}} $name]
    puts "flow: eco buffer at port $name"
}

# Port registers and chain ends, as the global placement stage places and stitches them: a port
# flip-flop more than 45 um from its pin goes 5 um inside the pin's edge, and a chain that ends on a
# port flip-flop ends on the nearest flip-flop before it that drives no port
source flow/srg/ports.tcl
set moved_ports [place_port_registers 45 5]
set eco_nets {}
set restitched 0
set ports [port_flops]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        set nets [restitch_chain_end $bterm $ports]
        if {[llength $nets]} {
            lappend eco_nets {*}$nets
            incr restitched
        }
    }
}
puts "flow: eco [llength $moved_ports] port registers moved beside their pins, $restitched chain ends restitched"

# Clock pins
# Sign-off holds every clock pin to 60 ps of slew at TT. On these wire-bound nets SS reads within a
# few ps of TT (the tree of the W = 4 freeze: 67.6 against 66.5 ps on the worst leaf) and not below
# it, so the round splits only nets over 60 ps at SS. Global route has split those over 50 ps on its
# parasitics; in run G a split here at 50 ps made a line-buffer macro's clock 12 ps later and cost
# the hold that the round then repaired.
set clock_slew_limit 60.0

# Macro clock gates beside their pins (flow/srg/macro_gates.tcl), where the tree stage of run E
# had not put them yet
source flow/srg/macro_gates.tcl
source flow/srg/buffers.tcl
source flow/srg/clock_split.tcl
source flow/srg/check_routed.tcl
source flow/srg/slew_split.tcl
source flow/srg/clock_cross.tcl
source flow/srg/clock_merge.tcl
set moved_gates [macro_gates_to_pins]
puts "flow: eco $moved_gates macro clock gates beside their pins"

# cfg_clk against core_clk on the routed parasitics
# The tree stage matches cfg_clk's mean insertion to core_clk's on its wire estimates; run E's
# routed block then read cfg_clk 52.6 ps early. On the extracted parasitics the round adds or
# removes BUFx4 delay buffers right after the cfg_clk pin until the estimate of the gap lies within
# 12 ps (sign-off allows 30). A BUFx4 there adds about 24 ps: its wires are short, so the cell
# delay of the tree-stage estimate holds.
set core_mean [mean_clock_arrival core_clk ss]
set cfg_mean [mean_clock_arrival cfg_clk ss]
set gap [expr {$core_mean - $cfg_mean}]
set cfg_root [[$block findBTerm cfg_clk] getNet]
set cfg_added 0
set cfg_removed 0
if {$gap > 12.0} {
    set count [expr {int(round(($gap - 12.0) / 24.0 + 0.49))}]
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -net [get_nets [$cfg_root getName]] -buffer_cell BUFx4_ASAP7_75t_SL \
            -buffer_name eco_cfg_clk_delay_$step -net_name eco_cfg_clk_delay_net_$step
        incr cfg_added
    }
} elseif {$gap < -12.0} {
    # The root delay buffers of the tree stage stand one after the other behind the pin
    set count [expr {int(round((-$gap - 12.0) / 24.0 + 0.49))}]
    for {set step 0} {$step < $count} {incr step} {
        set first ""
        foreach iterm [$cfg_root getITerms] {
            if {[$iterm isInputSignal] && [string match cfg_clk_delay_* [[$iterm getInst] getName]]} {
                set first [$iterm getInst]
            }
        }
        if {$first eq ""} {
            break
        }
        remove_buffer $first
        incr cfg_removed
    }
}
puts [format "flow: eco cfg_clk mean %.1f ps, core_clk mean %.1f ps: %d root buffers added, %d removed" \
    $cfg_mean $core_mean $cfg_added $cfg_removed]

# Clock wires across a macro column (flow/srg/clock_cross.tcl): the tree buffers whose own loads,
# not only the sinks, see more than the limit on the routed parasitics. Run J's round split only
# the nets with a sink pin over it and left the core_clk registers behind one such net at 350 to
# 373 ps.
# The moves and new connections are made in the database, which leaves the parasitics of the nets
# concerned out of date, and the next repair stops on it (EST-0104). So every net is estimated
# again and the routed parasitics read back, and then the changed and new nets alone are estimated
# once more: reading a SPEF leaves a net that it does not name with no wire at all. The changed nets
# are renamed first, so that the SPEF does not give them the wires that they no longer have. In the
# trial round without that last estimate, the 45 changed clock nets were timed with no wire: the
# round read the core_clk mean at 259.5 ps where its routed block gave 288.3, and left 29 hold
# misses of up to 8 ps. Estimated this way on that routed block, the same nets give a mean of
# 289.9 ps and a latest register of 345.2 ps against its extraction's 289.2 and 347.0.
set crossed [fix_clock_crossings core_clk $clock_slew_limit eco_clock_copy]
if {$cfg_removed} {
    lappend crossed $cfg_root
}
if {[llength $crossed]} {
    detailed_placement
    foreach net $crossed {
        $net rename "[$net getName]_eco"
    }
    lappend eco_nets {*}$crossed
    estimate_parasitics -placement
    foreach corner {ss ff} {
        read_spef -corner $corner $build_dir/eco_before.spef
    }
    foreach net $crossed {
        est::estimate_parasitic_net [get_nets [string map {\\ {}} [$net getName]]]
    }
}

# Split buffers ahead of the latest core_clk registers (flow/srg/clock_merge.tcl), after the
# crossings: run O's round left 20 registers over the 350 ps limit of scripts/check_clock_tree.tcl,
# every one behind a split of the global route stage. Splits go ahead of each register later than
# 5 ps short of that limit. Their nets are estimated as the crossed ones are, and those crossed
# nets again, since the SPEF read below leaves the nets that it does not name without a wire.
# A split's output net is destroyed, so the changed nets so far are held by name meanwhile.
set insertion_limit 350.0
set eco_net_names [lmap net $eco_nets {$net getName}]
set crossed_names [lmap net $crossed {$net getName}]
set merged [merge_late_clock_splits core_clk [expr {$insertion_limit - 5.0}]]
set eco_nets {}
foreach name $eco_net_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend eco_nets $net
    }
}
# A merged net whose driver stands across a macro from its loads gets that driver beside them again
if {[llength $merged]} {
    set placed [place_merged_drivers $merged eco_merge_copy]
    if {[llength $placed]} {
        detailed_placement
    }
    set names [dict create]
    foreach net [concat $merged $placed] {
        dict set names [$net getName] $net
    }
    set merged [dict values $names]
    foreach net $merged {
        if {![string match *_eco [$net getName]]} {
            $net rename "[$net getName]_eco"
        }
    }
    lappend eco_nets {*}$merged
    estimate_parasitics -placement
    foreach corner {ss ff} {
        read_spef -corner $corner $build_dir/eco_before.spef
    }
    foreach name [concat $crossed_names [lmap net $merged {$net getName}]] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            est::estimate_parasitic_net [get_nets [string map {\\ {}} $name]]
        }
    }
}

# A clock net with a pin over the limit and more than one load is split once, on the routed
# parasitics (flow/srg/clock_split.tcl); the global route stage has split those that its own
# parasitics found slow.
if {[split_slow_clock_nets $clock_slew_limit eco_clock_split]} {
    detailed_placement
}


# Electrical, setup, then hold in both modes; setup keeps its margin
# The margins are for the route that follows, which lays every wire anew, clock nets included: the
# changed nets are timed on estimates here, and the others on wires that the new route will follow
# closely but not exactly. Run M repaired hold to 8 ps, and its new route took two endpoints to
# -0.056 and -0.033 ps at FF (a line buffer's write data, captured behind its clock gate), so that
# route moved a hold slack by 8.06 ps at least. Hold now keeps 12 ps, a third more than that shift.
# A repair of those endpoints afterwards, with only the changed nets routed again, did not converge
# on run M's routed database (runs/hold_round.rst).
repair_design -slew_margin 10 -cap_margin 10
split_slow_signal_nets BUFx4_ASAP7_75t_L eco_slew_split
# Setup, since the tree that the round changes moves the clock arrivals: run L left one func path
# 22.06 ps short at SS after its round (a serializer step register to its stage 26, in stream 1),
# with no setup repair after the global route stage's.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_buffer_percent 5
set hold_margin 12
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5
read_mode_constraints shift
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5
read_mode_constraints func

# Only new and resized cells move
lassign [eco_lock_unchanged $before_insts] changed locked
puts "flow: eco [llength $changed] new, resized or moved cells"

if {[llength $changed] || [llength $eco_nets]} {
    detailed_placement
    eco_unlock $locked
    # The nets on changed cells (new, resized or moved), and the restitched scan nets, are the
    # changed nets
    set touched [eco_nets_of $changed]
    foreach net $eco_nets {
        dict set touched [$net getName] $net
    }
    global_route -end_incremental -allow_congestion
    global_connect
    # Every signal wire goes; a net without a guide is one that the detailed router does not route
    set destroyed 0
    set unguided {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided]} {
        fail "[llength $unguided] nets have no route guide: [lrange $unguided 0 9]"
    }
    puts "flow: eco [dict size $touched] nets changed; all $destroyed signal wires removed; every net has guides"
    # A pin without an access point is handled in flow/srg/eco_route.tcl
    eco_detailed_route $build_dir/eco.drc touched
    puts "flow: eco routed the block again, [drt::detailed_route_num_drvs] violations left"
} else {
    eco_unlock $locked
    global_route -end_incremental -allow_congestion
}
fail_unless_routed
fail_unless_legal
fail_unless_supplied
# The routed database is saved before the extraction below: extract_parasitics rewrites every wire
# without the router's patch wires. Run H saved after it, and its block lost every patch of its
# route (sign-off: 22,796 V1.M2.EN.2 markers for the missing M2 end caps, 21,379 M2 minimum-area
# misses; run G's routed block before its round had 138,996 patches). On ORFS's gcd example for
# ASAP7, write_def counted 507 patches before extract_parasitics and none after. The finish stage
# saves before it extracts, as here.
save_stage eco

extract_routed eco_after
set after [eco_violations]
report_hold_profile after
set latest_after [latest_core_sink]
# Clock slew on the extraction, against sign-off's 60 ps limit (read here at SS, the slower corner);
# a report only, since the block is routed by now
if {[catch {
    set over 0
    set worst 0.0
    set slews [clock_load_slews [dict merge [clock_tree_nets core_clk] [clock_tree_nets cfg_clk]]]
    dict for {name entry} $slews {
        foreach item [lindex $entry 1] {
            set worst [expr {max($worst, [lindex $item 1])}]
            if {[lindex $item 1] > $clock_slew_limit} {
                incr over
            }
        }
    }
    puts [format "flow: eco after: %d clock loads over %.0f ps at SS, worst %.1f ps" $over $clock_slew_limit $worst]
} message]} {
    puts "flow: eco after: clock slews not read: $message"
}
puts "flow: eco after: [join [lmap {key value} $after {string cat $key " " $value}] {, }];\
 unbuffered inputs [llength [unbuffered_inputs]]; latest core_clk sink [format %.1f $latest_after] ps"
if {$latest_after > max($insertion_aim, $latest_before) + 0.5} {
    fail [format "the ECO moved the latest core_clk sink from %.1f to %.1f ps" $latest_before $latest_after]
}
check_antennas -report_file $build_dir/eco.antenna
report_timing_summary eco
