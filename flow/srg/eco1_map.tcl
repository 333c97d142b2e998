# Revision 2 written out by hand in spare cells (doc/eco.rst, The logic and Mapping onto spares)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc odb_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc rtl_name {name} {
    string map {\\[ [ \\] ]} $name
}

proc um {dbu_value} {
    global dbu
    format %.2f [expr {$dbu_value / double($dbu)}]
}

# Registers by RTL name
# Synthesis names a register after the RTL's with a suffix ($_SDFF_PP0_ and the like), and scan
# replacement keeps the name.
set register_insts [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
        && [regexp {^(.+)\$_[A-Za-z0-9_]+_$} [$inst getName] -> base]} {
        dict lappend register_insts [rtl_name $base] $inst
    }
}

proc register {name} {
    global register_insts
    if {![dict exists $register_insts $name]} {
        fail "eco1: no register $name"
    }
    set insts [dict get $register_insts $name]
    if {[llength $insts] != 1} {
        fail "eco1: [llength $insts] registers named $name"
    }
    return [lindex $insts 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "eco1: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc register_net {name pin} {
    pin_net [register $name] $pin
}

# Drivers, buffers and buffered copies
proc net_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] > 1} {
        fail "eco1: net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

proc is_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

proc net_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [pin_net [$driver getInst] A]
    }
}

proc net_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend copies $output
                }
            }
        }
    }
    return $copies
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Locations in dbu
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [inst_xy [$iterm getInst]]
    }
    return [list $x $y]
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Centroid of the pins a function joins: an instance, a pin, or a net by its driver
proc centroid {items} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach item $items {
        switch -glob -- $item {
            *dbInst {
                set xy [inst_xy $item]
            }
            *dbITerm {
                set xy [iterm_xy $item]
            }
            *dbNet {
                set driver [net_driver $item]
                if {$driver eq ""} {
                    continue
                }
                set xy [iterm_xy $driver]
            }
        }
        incr sum_x [lindex $xy 0]
        incr sum_y [lindex $xy 1]
        incr count
    }
    if {!$count} {
        fail "eco1: a function has no placed pins to anchor it"
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# The copy of a buffered net with a pin nearest to a point
# A flip-flop drives its own output net weakly, and that net already carries the register's
# critical loads (the first cut of this stage slowed stream 2's running output by 40 ps and broke
# a clock gate's enable path by 55 ps), so a buffered copy is taken where one exists.
proc nearest_copy {net xy} {
    set root [net_root $net]
    set copies [net_copies $root]
    set driver [net_driver $root]
    if {[llength $copies] > 1 && $driver ne "" && [regexp {^(DFF|SDF)} [[[$driver getInst] getMaster] getName]]} {
        set copies [lrange $copies 1 end]
    }
    set best {}
    foreach copy $copies {
        foreach iterm [$copy getITerms] {
            set gap [distance [iterm_xy $iterm] $xy]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $copy]
            }
        }
    }
    return [lindex $best 1]
}

# Logic cones as truth tables
# A table is an integer of 2^n bits over n leaf nets. Gates are evaluated from their Liberty
# functions, and a cone that reaches any net other than the leaves (a register, a port, a macro)
# has no table.
set cell_functions [dict create]

proc cell_function {master pin} {
    global cell_functions
    set key "[$master getName]/$pin"
    if {[dict exists $cell_functions $key]} {
        return [dict get $cell_functions $key]
    }
    set result {}
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell ne ""} {
        set port [$cell find_liberty_port $pin]
        set function [expr {$port eq "NULL" ? "" : [$port function]}]
        set inputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                lappend inputs [$mterm getName]
            }
        }
        set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
        set combinational [expr {$function ne ""}]
        foreach name $names {
            if {$name ni $inputs} {
                set combinational 0
            }
        }
        if {$combinational} {
            if {$function eq "1"} {
                set body -1
            } else {
                regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)} body
                set body [string map {* & + | ! ~} $body]
            }
            set result [list $body $names]
        }
    }
    dict set cell_functions $key $result
    return $result
}

proc cone_leaves {nets} {
    global cone_mask cone_memo cone_failed
    array unset cone_memo
    array unset cone_failed
    set size [expr {1 << [llength $nets]}]
    set cone_mask [expr {(1 << $size) - 1}]
    set leaves [dict create]
    set index 0
    foreach net $nets {
        set half [expr {1 << $index}]
        set block_bits [expr {((1 << $half) - 1) << $half}]
        set pattern [expr {$block_bits * ($cone_mask / ((1 << (2 * $half)) - 1))}]
        dict set leaves [$net getName] $pattern
        incr index
    }
    return $leaves
}

proc cone_table {net leaves {depth 16}} {
    global cone_mask cone_memo cone_failed
    set name [$net getName]
    if {[dict exists $leaves $name]} {
        return [dict get $leaves $name]
    }
    if {[info exists cone_memo($name)]} {
        return $cone_memo($name)
    }
    if {[info exists cone_failed($name)] && $cone_failed($name) >= $depth} {
        return ""
    }
    set cone_failed($name) $depth
    if {$depth <= 0} {
        return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        set cone_failed($name) 1000
        return ""
    }
    set inst [$driver getInst]
    lassign [cell_function [$inst getMaster] [[$driver getMTerm] getName]] body inputs
    if {$body eq ""} {
        set cone_failed($name) 1000
        return ""
    }
    foreach pin $inputs {
        set input_net [[$inst findITerm $pin] getNet]
        if {$input_net eq "NULL"} {
            return ""
        }
        set table [cone_table $input_net $leaves [expr {$depth - 1}]]
        if {$table eq ""} {
            return ""
        }
        set value($pin) $table
    }
    set cone_memo($name) [expr "($body) & $cone_mask"]
    unset cone_failed($name)
    return $cone_memo($name)
}

proc table_not {table} {
    global cone_mask
    expr {~$table & $cone_mask}
}

# Nets of the combinational cone behind a net, to a depth
proc cone_nets {net depth} {
    set found [dict create [$net getName] $net]
    set front [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach item $front {
            set driver [net_driver $item]
            if {$driver eq "" || [cell_function [[$driver getInst] getMaster] [[$driver getMTerm] getName]] eq ""} {
                continue
            }
            foreach iterm [[$driver getInst] getITerms] {
                set input [$iterm getNet]
                if {[$iterm isInputSignal] && $input ne "NULL" && ![dict exists $found [$input getName]]} {
                    dict set found [$input getName] $input
                    lappend next $input
                }
            }
        }
        set front $next
    }
    dict values $found
}

# The one net among candidates whose table is the target's complement (polarity 0) or the
# target (1), counting buffered copies once; fails on none or more than one
proc find_function_net {what candidates leaves target polarity} {
    set wanted [expr {$polarity ? $target : [table_not $target]}]
    set roots [dict create]
    set other 0
    foreach net $candidates {
        set table [cone_table $net $leaves]
        if {$table eq ""} {
            continue
        }
        if {$table == $wanted} {
            set root [net_root $net]
            dict set roots [$root getName] $root
        } elseif {$table == [table_not $wanted]} {
            incr other
        }
    }
    if {[dict size $roots] != 1} {
        fail "eco1: $what: [dict size $roots] nets found ([join [dict keys $roots] {, }]), $other of the other polarity"
    }
    lindex [dict values $roots] 0
}

proc leaf_register_nets {names} {
    lmap name $names {register_net $name QN}
}

# A register value from its QN leaf
proc true_of {leaves name} {
    table_not [dict get $leaves [[register_net $name QN] getName]]
}

# Spare cells
# A cluster's cells are free while every input is on its tie net and the output is open.
set spare_inputs {nand2 {A B} nor2 {A B} aoi22 {A1 A2 B1 B2} oai22 {A1 A2 B1 B2} inv {A} buf {A} dff {D CLK}}
set spare_outputs {nand2 Y nor2 Y aoi22 Y oai22 Y inv Y buf Y dff QN}
set spare_free [dict create]
set cluster_members [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+?)(?:_(\d+))?$} [$inst getName] -> cluster kind index]} {
        continue
    }
    dict lappend cluster_members $cluster $inst
    if {$kind eq "tie"} {
        continue
    }
    set free 1
    foreach pin [dict get $spare_inputs $kind] {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} {
            set free 0
        }
    }
    if {[[$inst findITerm [dict get $spare_outputs $kind]] getNet] ne "NULL"} {
        set free 0
    }
    if {$free} {
        dict lappend spare_free "$cluster $kind" $inst
    }
}
set cluster_xy [dict create]
dict for {cluster members} $cluster_members {
    dict set cluster_xy $cluster [centroid $members]
}
puts "eco1: [dict size $cluster_members] spare clusters, [llength [concat {*}[dict values $spare_free]]] free spare cells"

set spares_used {}
proc take_spare {kind xy function} {
    global spare_free cluster_xy spares_used
    set best {}
    dict for {key insts} $spare_free {
        lassign $key cluster cluster_kind
        if {$cluster_kind ne $kind || ![llength $insts]} {
            continue
        }
        set gap [distance [dict get $cluster_xy $cluster] $xy]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $cluster]
        }
    }
    if {$best eq ""} {
        fail "eco1: no free $kind spare left for $function"
    }
    set cluster [lindex $best 1]
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [dict get $spare_free "$cluster $kind"]]
    set inst [lindex $insts 0]
    dict set spare_free "$cluster $kind" [lrange $insts 1 end]
    lappend spares_used [list $cluster $kind [$inst getName] $function [um [lindex $best 0]]]
    return $inst
}

# Edits
# dont_touch holds the spares and their tie nets against repair, and odb refuses to change their
# connections while it is set, so each edit lifts it for a moment.
set changed_nets [dict create]
set new_nets [dict create]

proc new_net {name} {
    global block new_nets changed_nets
    set odb [odb_name $name]
    if {[$block findNet $odb] ne "NULL"} {
        fail "eco1: net $name exists already"
    }
    set net [odb::dbNet_create $block $odb]
    dict set new_nets [$net getName] 1
    dict set changed_nets [$net getName] 1
    return $net
}

proc connect_pin {inst pin net} {
    global changed_nets
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL" && $old eq $net} {
        return
    }
    set inst_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set net_touch [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $net_touch
        dict set changed_nets [$old getName] 1
    }
    if {$net ne "NULL"} {
        set net_touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_touch
        dict set changed_nets [$net getName] 1
    }
    $inst setDoNotTouch $inst_touch
}

# One spare gate: its inputs by pin, each a net or {copy NET} for the copy of a buffered net nearest
# to the spare, and its output on a net (a name for a new net, or a net)
proc spare_gate {kind function xy output inputs} {
    global spare_outputs
    set inst [take_spare $kind $xy $function]
    foreach {pin net} $inputs {
        if {[lindex $net 0] eq "copy"} {
            set net [nearest_copy [lindex $net 1] [inst_xy $inst]]
        }
        connect_pin $inst $pin $net
    }
    if {![string match *dbNet $output]} {
        set output [new_net $output]
    }
    connect_pin $inst [dict get $spare_outputs $kind] $output
    return $output
}

# core_clk leaf nets
# A leaf is a net of the tree with register clock pins on it, reached from the clock port through
# buffers alone, so no clock gate stands between the root and it.
proc core_clock_leaves {} {
    global block
    set root [[$block findBTerm core_clk] getNet]
    set leaves {}
    set front [list $root]
    set seen [dict create [$root getName] 1]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set sinks 0
            foreach iterm [signal_loads $net] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[is_buffer $inst]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
                        dict set seen [$output getName] 1
                        lappend next $output
                    }
                } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    incr sinks
                }
            }
            if {$sinks && $net ne $root} {
                lappend leaves $net
            }
        }
        set front $next
    }
    return $leaves
}

# The pins of every leaf are taken before any spare joins, so that a spare is never placed by
# the pin of another spare
set clock_leaves {}
set clock_choices {}
proc clock_spare {inst} {
    global clock_leaves clock_choices
    if {![llength $clock_leaves]} {
        foreach net [core_clock_leaves] {
            lappend clock_leaves [list $net [lmap iterm [$net getITerms] {iterm_xy $iterm}] \
                [llength [signal_loads $net]]]
        }
        if {![llength $clock_leaves]} {
            fail "eco1: core_clk has no leaf nets"
        }
        puts "eco1: [llength $clock_leaves] core_clk leaf nets"
    }
    set xy [iterm_xy [$inst findITerm CLK]]
    set best {}
    foreach leaf $clock_leaves {
        lassign $leaf net points sinks
        foreach point $points {
            set gap [distance $point $xy]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $net $sinks]
            }
        }
    }
    lassign $best gap net sinks
    if {$gap > 30 * $::dbu} {
        fail "eco1: nearest core_clk leaf to [$inst getName] is [um $gap] um away, over 30 um"
    }
    connect_pin $inst CLK $net
    lappend clock_choices [list [$inst getName] [$net getName] [um $gap] $sinks]
}

# Resets
# The synchronizer's last flip-flop gives the inverted reset on QN, and a single inverter gives the
# reset itself; both are buffered trees.
proc reset_nets {sync} {
    set inverted [register_net $sync.rst_logic QN]
    set inverters {}
    foreach copy [net_copies $inverted] {
        foreach iterm [signal_loads $copy] {
            if {[regexp {^INV} [[[$iterm getInst] getMaster] getName]]} {
                lappend inverters [$iterm getInst]
            }
        }
    }
    if {[llength $inverters] != 1} {
        fail "eco1: $sync.rst_logic drives [llength $inverters] inverters, expected one"
    }
    list [pin_net [lindex $inverters 0] Y] $inverted
}

lassign [reset_nets u_core_reset_sync] core_reset core_reset_inverted
lassign [reset_nets u_cfg_reset_sync] cfg_reset cfg_reset_inverted
puts "eco1: core_rst_logic [$core_reset getName], cfg_rst_logic [$cfg_reset getName]"

# Register pin queries
set read_address_names {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend read_address_names u_regs.read_address\[$bit\]
}
set write_names [list u_regs.write_go u_regs.write_strobe\[0\]]
for {set bit 0} {$bit < 10} {incr bit} {
    lappend write_names u_regs.write_address\[$bit\]
}

proc address_table {leaves address} {
    global cone_mask read_address_names
    set table $cone_mask
    for {set bit 0} {$bit < 10} {incr bit} {
        set value [true_of $leaves [lindex $read_address_names $bit]]
        set table [expr {$table & (($address >> $bit) & 1 ? $value : [table_not $value])}]
    }
    return $table
}

# The SN_STATUS address match of stream N, inverted as the read multiplexer uses it, found beside
# the stream's status registers
proc status_match {stream} {
    global read_address_names
    set leaves [cone_leaves [leaf_register_nets $read_address_names]]
    set candidates {}
    foreach name [list g_stream\[$stream\].u_unpacker.overflow_sticky g_stream\[$stream\].u_unpacker.u_msa.vmismatch_sticky \
        g_stream\[$stream\].u_unpacker.u_msa.msa_seen] {
        foreach copy [net_copies [register_net $name QN]] {
            foreach iterm [signal_loads $copy] {
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                        lappend candidates [$other getNet]
                    }
                }
            }
        }
    }
    set address [expr {0x80 | ($stream << 4) | 7}]
    find_function_net "SN_STATUS match of stream $stream" $candidates $leaves [address_table $leaves $address] 0
}

# status_write & (write_stream == N), inverted, from the clear toggles' decode
proc status_write_decode {stream} {
    global write_names
    set leaves [cone_leaves [leaf_register_nets $write_names]]
    set table [true_of $leaves u_regs.write_go]
    set table [expr {$table & [true_of $leaves u_regs.write_strobe\[0\]]}]
    set value [expr {0x80 | ($stream << 4) | 7}]
    for {set bit 0} {$bit < 10} {incr bit} {
        set bit_table [true_of $leaves u_regs.write_address\[$bit\]]
        set table [expr {$table & (($value >> $bit) & 1 ? $bit_table : [table_not $bit_table])}]
    }
    set candidates [cone_nets [register_net u_regs.clear_toggle\[[expr {3 * $stream}]\] D] 8]
    find_function_net "status_write decode of stream $stream" $candidates $leaves $table 0
}

# The ID word's match (read_address == 0) at the one pin where it enters rdata[0]'s input
proc id_match_pin {} {
    global read_address_names
    set data [register_net u_regs.s_axi_rdata\[0\] D]
    set cone [cone_nets $data 24]
    set leaves [cone_leaves [leaf_register_nets $read_address_names]]
    set target [table_not [address_table $leaves 0]]
    set pins {}
    foreach net $cone {
        set driver [net_driver $net]
        if {$driver eq "" || [cone_table $net $leaves] ne ""} {
            continue
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [cone_table [$iterm getNet] $leaves] eq $target} {
                lappend pins $iterm
            }
        }
    }
    if {[llength $pins] != 1} {
        fail "eco1: the ID match enters rdata\[0\]'s input at [llength $pins] pins, expected one"
    }
    set pin [lindex $pins 0]

    # Every path from that gate must end at rdata[0] alone
    set names [dict create]
    foreach net $cone {
        dict set names [$net getName] 1
    }
    set front [list [[[$pin getInst] findITerm Y] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [signal_loads $net] {
                set inst [$iterm getInst]
                if {$inst eq [register u_regs.s_axi_rdata\[0\]] && [[$iterm getMTerm] getName] eq "D"} {
                    continue
                }
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL" || ![dict exists $names [$output getName]]} {
                    fail "eco1: the ID match's gate [[$pin getInst] getName] also reaches [$inst getName]"
                }
                lappend next $output
            }
        }
        set front $next
    }
    return [list $pin [net_root [$pin getNet]]]
}

# rdata[k]'s input gate, NOR2 of the cfg reset and the inverted read value
proc read_data_gate {bit} {
    global cfg_reset
    set data [net_root [register_net u_regs.s_axi_rdata\[$bit\] D]]
    set driver [net_driver $data]
    set gate [$driver getInst]
    set resets [lmap net [net_copies $cfg_reset] {$net getName}]
    set reset_pin ""
    set value_pin ""
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[net_root [$iterm getNet]] getName] in $resets || [[$iterm getNet] getName] in $resets} {
            set reset_pin $iterm
        } else {
            set value_pin $iterm
        }
    }
    if {$reset_pin eq "" || $value_pin eq "" || [llength [$gate getITerms]] != 5} {
        fail "eco1: rdata\[$bit\]'s input [$gate getName] is not a gate of the reset and one value"
    }
    set leaves [cone_leaves [list [$reset_pin getNet] [$value_pin getNet]]]
    set expected [table_not [expr {[dict get $leaves [[$reset_pin getNet] getName]] | [dict get $leaves [[$value_pin getNet] getName]]}]]
    if {[cone_table $data $leaves 1] != $expected} {
        fail "eco1: rdata\[$bit\]'s input [$gate getName] is not NOR of the reset and the value"
    }
    return [list $gate $data [$value_pin getNet]]
}

# Gives a net a new driver; the old driver's output is left open
proc replace_driver {net inst pin} {
    set old [net_driver $net]
    if {$old ne ""} {
        connect_pin [$old getInst] [[$old getMTerm] getName] NULL
    }
    connect_pin $inst $pin $net
}

# Per stream: RESTART, its clear and the decode
# Both resets are folded into the OAI22 inputs ahead of the flip-flop's D, so the running
# flip-flop's D net, the last input to settle, passes one gate on its way to the new register.
# Each gate goes to the cluster nearest to the pins that it joins itself, because the event's
# inputs lie up to 110 um apart (flush in the unpacker, the ENABLE setting in the registers).
set restart_nets {}
set match_nets {}
set checks {}
for {set stream 0} {$stream < 4} {incr stream} {
    set reframer g_stream\[$stream\].u_reframer
    set unpacker g_stream\[$stream\].u_unpacker
    set enable_register u_regs.g_stream\[$stream\].g_setting\[0\].u_word.g_byte\[0\].g_used.g_bit\[0\].g_flop.stored
    set running [register $reframer.running]
    set running_inverted [pin_net $running QN]
    set running_next [pin_net $running D]
    set enable_q_inverted [register_net $reframer.enable_q QN]
    set enable_inverted [register_net $enable_register QN]
    set flush_inverted [register_net $unpacker.flush QN]

    # restart_clear decode, and the same with the cfg reset for the core side's clear
    set decode [status_write_decode $stream]
    puts "eco1: stream $stream status_write decode, inverted, on [$decode getName]"
    set data_inverted [register_net u_regs.write_data\[4\] QN]
    set function "stream $stream restart_clear decode"
    set xy [centroid [list $decode $data_inverted]]
    set restart_clear [spare_gate nor2 $function $xy restart_clear\[$stream\] \
        [list A [list copy $decode] B [list copy $data_inverted]]]
    set clear_or_reset [spare_gate oai22 $function $xy $reframer.restart_clear_or_cfg_rst \
        [list A1 [list copy $decode] A2 [list copy $data_inverted] B1 [list copy $cfg_reset_inverted] \
            B2 [list copy $cfg_reset_inverted]]]

    # RESTART event: running & ~D & ~flush & enable_q & enable, here with the core reset
    set restart_inverted [new_net $reframer.restart_n]
    set clear_or_core_reset [new_net $reframer.restart_clear_or_rst]
    set function "stream $stream RESTART event"
    set flush_or_reset [spare_gate nand2 $function [centroid [list [register $unpacker.flush]]] \
        $reframer.restart_flush_or_rst [list A [list copy $flush_inverted] B [list copy $core_reset_inverted]]]
    set running_enabled [spare_gate nor2 $function [centroid [list $running [register $reframer.enable_q]]] \
        $reframer.restart_running_enabled [list A [list copy $running_inverted] B [list copy $enable_q_inverted]]]
    set xy [centroid [list [register $enable_register] [net_driver $flush_or_reset]]]
    set enable_live [spare_gate nor2 $function $xy $reframer.restart_enable_live \
        [list A [list copy $enable_inverted] B $flush_or_reset]]
    set xy [centroid [list [net_driver $running_enabled] [net_driver $enable_live] $running_next]]
    set armed_inverted [spare_gate nand2 $function $xy $reframer.restart_armed_n \
        [list A $running_enabled B $enable_live]]

    # RESTART bit: ~rst & (event | (restart & ~clear))
    set function "stream $stream RESTART bit"
    set xy [centroid [list $running_next]]
    set restart_next [spare_gate oai22 $function $xy $reframer.restart_next \
        [list A1 $running_next A2 $armed_inverted B1 $restart_inverted B2 $clear_or_core_reset]]
    set restart_flop [take_spare dff [centroid [list $restart_next]] $function]
    connect_pin $restart_flop D $restart_next
    connect_pin $restart_flop QN $restart_inverted
    clock_spare $restart_flop
    lappend restart_nets $restart_inverted

    # RESTART clear: the core copy, and its falling edge or the core reset
    # Both stand by the decode, so that one wire, the clear, runs to the reframer.
    set function "stream $stream RESTART clear"
    set xy [centroid [list $restart_clear $clear_or_reset]]
    set copy_flop [take_spare dff $xy $function]
    connect_pin $copy_flop D $restart_clear
    set copy_inverted [new_net $reframer.restart_clear_q_n]
    connect_pin $copy_flop QN $copy_inverted
    clock_spare $copy_flop
    spare_gate oai22 $function $xy $clear_or_core_reset \
        [list A1 $copy_inverted A2 $clear_or_reset B1 [list copy $core_reset_inverted] \
            B2 [list copy $core_reset_inverted]]

    lappend match_nets [status_match $stream]
    puts "eco1: stream $stream SN_STATUS match, inverted, on [[lindex $match_nets end] getName]"
    lappend checks [list $stream $running_inverted $running_next $enable_q_inverted $enable_inverted $flush_inverted \
        $restart_inverted $copy_inverted $decode $data_inverted $restart_clear $restart_next]
}

# SN_STATUS bit 4: restart[N] & match[N] for the four streams, ORed into rdata[4]'s read value
# A spare AOI22 takes the place of the NOR2 in front of rdata[4]'s D, with the inverted read value
# and the inverted terms on its AND side and the cfg reset on both pins of the other, so the read
# value passes no more gates than before and a cfg reset still loads 0. The NOR2 keeps its inputs
# and loses its output. rdata[1] takes the ID match the same way.
lassign [read_data_gate 4] old_gate data_4 value_4
puts "eco1: rdata\[4\]'s input [$old_gate getName] gives way to a spare AOI22, read value [$value_4 getName]"
set function "SN_STATUS bit 4 read"
set read_terms {}
foreach pair {{0 1} {2 3}} {
    lassign $pair first second
    set items {}
    foreach stream $pair {
        lappend items [lindex $restart_nets $stream] [lindex $match_nets $stream]
    }
    lappend read_terms [spare_gate oai22 "$function for streams $first and $second" [centroid $items] \
        u_regs.restart_read_$first$second \
        [list A1 [lindex $restart_nets $first] A2 [list copy [lindex $match_nets $first]] \
            B1 [lindex $restart_nets $second] B2 [list copy [lindex $match_nets $second]]]]
}
set xy [centroid [concat [list [register u_regs.s_axi_rdata\[4\]]] $read_terms]]
set read_none [spare_gate nor2 $function $xy u_regs.restart_read_n [list A [lindex $read_terms 0] B [lindex $read_terms 1]]]
set xy [centroid [list [register u_regs.s_axi_rdata\[4\]] $value_4 $read_none]]
set read_gate [take_spare aoi22 $xy $function]
foreach {pin net} [list A1 $value_4 A2 $read_none B1 [nearest_copy $cfg_reset [inst_xy $read_gate]] \
    B2 [nearest_copy $cfg_reset [inst_xy $read_gate]]] {
    connect_pin $read_gate $pin $net
}
replace_driver $data_4 $read_gate Y

# cfg reset masks on the twelve status clears
set masks {}
for {set stream 0} {$stream < 4} {incr stream} {
    foreach bit {0 1 2} name {OVERFLOW VMISMATCH MSA_SEEN} {
        set unpacker g_stream\[$stream\].u_unpacker
        set seen [register_net $unpacker.clear_seen\[$bit\] QN]
        set toggle [register_net u_regs.clear_toggle\[[expr {3 * $stream + $bit}]\] QN]
        set gates {}
        foreach copy [net_copies $seen] {
            foreach iterm [signal_loads $copy] {
                set inst [$iterm getInst]
                if {[is_buffer $inst]} {
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal] && $other ne $iterm && [$other getNet] ne "NULL"
                        && [net_root [$other getNet]] eq $toggle} {
                        lappend gates [list $inst $other]
                    }
                }
            }
        }
        if {[llength $gates] != 1} {
            fail "eco1: [llength $gates] gates compare $unpacker.clear_seen\[$bit\] with its toggle, expected one"
        }
        set compare [lindex $gates 0 0]
        set clear [[$compare findITerm Y] getNet]
        set leaves [cone_leaves [list $seen $toggle]]
        if {[cone_table $clear $leaves] != ([dict get $leaves [$seen getName]] ^ [dict get $leaves [$toggle getName]])} {
            fail "eco1: [$compare getName] is not the XOR of $unpacker.clear_seen\[$bit\] and its toggle"
        }

        # A NAND with ~cfg_rst_logic and a NOR with both inputs on its output give the masked clear,
        # and every load of the XOR's output, a buffer too, moves to it. The toggle's own nets,
        # which cross from cfg_clk, keep their pins and wires.
        set consumers [signal_loads $clear]
        set xy [centroid [concat [list $compare] $consumers]]
        set function "stream $stream $name clear mask"
        set masked_inverted [spare_gate nand2 $function $xy $unpacker.clear_n\[$bit\] \
            [list A $clear B [list copy $cfg_reset_inverted]]]
        set xy [centroid [concat [list $masked_inverted] $consumers]]
        set masked [spare_gate nor2 $function $xy $unpacker.clear\[$bit\] \
            [list A $masked_inverted B $masked_inverted]]
        foreach iterm $consumers {
            connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $masked
        }
        lappend masks [list $stream $bit $seen $toggle $masked]
    }
}

# ID: bit 0 loses the ID word's match, bit 1 gains it
lassign [id_match_pin] id_pin id_match
puts "eco1: ID match [$id_match getName] enters rdata\[0\]'s input at [[$id_pin getInst] getName]/[[$id_pin getMTerm] getName]"

# The match is a factor of rdata[0]'s inverted read value, so a constant 1 at that one pin (an
# inverter left on its cluster's tie net) takes the ID term out.
set xy [iterm_xy $id_pin]
set one [spare_gate inv "ID bit 0" $xy u_regs.read_one {}]
connect_pin [$id_pin getInst] [[$id_pin getMTerm] getName] $one

lassign [read_data_gate 1] old_gate data_1 value_1
puts "eco1: rdata\[1\]'s input [$old_gate getName] gives way to a spare AOI22, read value [$value_1 getName]"
set xy [centroid [list [register u_regs.s_axi_rdata\[1\]] $value_1 $id_match]]
set id_gate [take_spare aoi22 $xy "ID bit 1"]
set id_xy [inst_xy $id_gate]
foreach {pin net} [list A1 $value_1 A2 [nearest_copy $id_match $id_xy] B1 [nearest_copy $cfg_reset $id_xy] \
    B2 [nearest_copy $cfg_reset $id_xy]] {
    connect_pin $id_gate $pin $net
}
replace_driver $data_1 $id_gate Y

# Each new function again from the edited netlist, as a truth table over the registers and nets
# it joins
proc check_table {what net leaves expected} {
    set table [cone_table $net $leaves]
    if {$table eq "" || $table != $expected} {
        fail "eco1: the mapped $what differs from the patch"
    }
    puts "eco1: $what matches the patch over [dict size $leaves] inputs"
}

foreach item $checks {
    lassign $item stream running_inverted running_next enable_q_inverted enable_inverted flush_inverted \
        restart_inverted copy_inverted decode data_inverted restart_clear restart_next
    set nets [list $running_inverted $running_next $enable_q_inverted $enable_inverted $flush_inverted \
        $restart_inverted $copy_inverted $decode $data_inverted $core_reset_inverted $cfg_reset_inverted]
    set leaves [cone_leaves $nets]
    lassign [lmap net $nets {dict get $leaves [$net getName]}] running_n next enable_q_n enable_n flush_n \
        restart_n copy_n decode_n data_n core_reset_n cfg_reset_n
    set event [expr {~$running_n & ~$next & $flush_n & ~$enable_q_n & ~$enable_n}]
    set clear_cfg [expr {~$decode_n & ~$data_n}]
    set clear [expr {~$copy_n & ~$clear_cfg & $cfg_reset_n}]
    set expected [expr {$core_reset_n & ($event | (~$restart_n & ~$clear)) & $cone_mask}]
    check_table "stream $stream RESTART next state" $restart_next $leaves $expected

    set leaves [cone_leaves [concat [leaf_register_nets $write_names] [list $data_inverted]]]
    set direct [true_of $leaves u_regs.write_go]
    set direct [expr {$direct & [true_of $leaves u_regs.write_strobe\[0\]]}]
    set value [expr {0x80 | ($stream << 4) | 7}]
    for {set bit 0} {$bit < 10} {incr bit} {
        set bit_table [true_of $leaves u_regs.write_address\[$bit\]]
        set direct [expr {$direct & (($value >> $bit) & 1 ? $bit_table : [table_not $bit_table])}]
    }
    set direct [expr {$direct & [table_not [dict get $leaves [$data_inverted getName]]]}]
    check_table "stream $stream restart_clear" $restart_clear $leaves $direct
}

set leaves [cone_leaves [concat [list $value_4 $cfg_reset_inverted] $restart_nets [lmap net $match_nets {net_root $net}]]]
set read [table_not [dict get $leaves [$value_4 getName]]]
for {set stream 0} {$stream < 4} {incr stream} {
    set restart [table_not [dict get $leaves [[lindex $restart_nets $stream] getName]]]
    set match [table_not [dict get $leaves [[net_root [lindex $match_nets $stream]] getName]]]
    set read [expr {$read | ($restart & $match)}]
}
check_table "rdata\[4\] input" $data_4 $leaves [expr {$read & [dict get $leaves [$cfg_reset_inverted getName]]}]

foreach item $masks {
    lassign $item stream bit seen toggle masked
    set leaves [cone_leaves [list $seen $toggle $cfg_reset_inverted]]
    set expected [expr {([dict get $leaves [$seen getName]] ^ [dict get $leaves [$toggle getName]]) \
        & [dict get $leaves [$cfg_reset_inverted getName]]}]
    check_table "stream $stream clear\[$bit\]" $masked $leaves $expected
}

set leaves [cone_leaves [list $value_1 $id_match $cfg_reset_inverted]]
set expected [expr {([table_not [dict get $leaves [$value_1 getName]]] | [table_not [dict get $leaves [$id_match getName]]]) \
    & [dict get $leaves [$cfg_reset_inverted getName]]}]
check_table "rdata\[1\] input" $data_1 $leaves $expected
