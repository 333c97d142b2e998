# Detailed route of a few changed nets on a routed block, with every other wire kept as it is

# The wire's opcodes and operands; a path opcode carries the wire type in its top three bits
proc wire_encoding {wire {with_type 1}} {
    set encoding {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        set opcode [$wire getOpcode $index]
        if {!$with_type && ($opcode & 0x1f) in {0 1 2 13}} {
            set opcode [expr {$opcode & 0x1f}]
        }
        lappend encoding $opcode [$wire getData $index]
    }
    return $encoding
}

proc wire_type {wire} {
    $::eco1_decoder begin $wire
    $::eco1_decoder next
    return [$::eco1_decoder getWireType]
}

# Writes the net's wire again with every path of the given type (ROUTED or FIXED) and the same
# shapes. Returns an empty string, or the reason why the wire was left as it was.
proc wire_set_type {net type} {
    set wire [$net getWire]
    set before [wire_encoding $wire 0]

    # Patch boxes are read from the operands, since the decoder gives them no Tcl binding
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
    }

    # The router writes each path on its own, so a junction, short or virtual wire means a wire
    # written by another tool (extract_parasitics orders wires into junctions); such a wire is
    # left alone.
    set decoder $::eco1_decoder
    $decoder begin $wire
    set items {}
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        switch $op {
            0 { lappend items [list path [$decoder getLayer]] }
            4 { lappend items [list point {*}[$decoder getPoint]] }
            5 { lappend items [list point {*}[$decoder getPoint_ext]] }
            6 { lappend items [list via [$decoder getVia]] }
            7 { lappend items [list techvia [$decoder getTechVia]] }
            8 {
                set patches [lassign $patches patch]
                lappend items [list rect {*}$patch]
            }
            9 { lappend items [list iterm [$decoder getITerm]] }
            10 { lappend items [list bterm [$decoder getBTerm]] }
            11 { lset items end [list path [lindex $items end 1] [$decoder getRule]] }
            default { return "decoder opcode $op" }
        }
    }

    set encoder $::eco1_encoder
    $encoder begin $wire
    foreach item $items {
        set operands [lassign $item kind]
        switch $kind {
            path { $encoder newPath [lindex $operands 0] $type {*}[lrange $operands 1 end] }
            point { $encoder addPoint {*}$operands }
            via { $encoder addVia {*}$operands }
            techvia { $encoder addTechVia {*}$operands }
            rect { $encoder addRect {*}$operands }
            iterm { $encoder addITerm {*}$operands }
            bterm { $encoder addBTerm {*}$operands }
        }
    }
    $encoder end
    if {[wire_encoding $wire 0] ne $before} {
        return "the wire came out encoded differently"
    }
    return ""
}

set ::eco1_decoder [odb::dbWireDecoder]
set ::eco1_encoder [odb::dbWireEncoder]

# Routes the named nets anew and no other. Their wires are removed; every other signal wire is
# written as FIXED for the route and as it was afterwards, and its encoding is compared before and
# after. Fails if any of those wires changed, if a named net has no guide, or if the router stops.
# Further detailed_route options may be given. Returns the router's violation count.
#
# The router reads a saved wire of a clock net with a non-default rule without its tapers, flags
# the rule's spacing at that net's own pin vias (2,321 markers on the block's detailed route) and
# rips up wires that nothing touched (runs/route_probes.rst). A wire whose paths are FIXED is
# neither routed nor flagged against another FIXED wire; the net's own wire type and dont_touch
# are not read by the router.
proc eco1_detailed_route {net_names drc_file {route_args {}}} {
    global seed
    set block [ord::get_db_block]
    set start [clock milliseconds]

    # Changed nets without their wires
    set changed [dict create]
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            fail "eco1 route: no net named $name"
        }
        if {[$net isSpecial]} {
            fail "eco1 route: $name is a special net"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
            fail "eco1 route: $name has no route guide"
        }
        dict set changed $name $net
    }

    # Every other wire held
    set held [dict create]
    set unrouted {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $changed $name]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend unrouted $name
            }
            continue
        }
        set type [wire_type $wire]
        set encoding [wire_encoding $wire]
        set reason [wire_set_type $net FIXED]
        if {$reason ne ""} {
            fail "eco1 route: the wire of $name cannot be held: $reason"
        }
        dict set held $name [list $net $type $encoding]
    }
    if {[llength $unrouted]} {
        puts "flow: eco1 route: [llength $unrouted] other nets have no wire and are routed too:\
 [lrange $unrouted 0 9]"
    }

    set seed_args [expr {[info exists seed] ? [list -or_seed $seed] : {}}]
    set failed [catch {detailed_route -output_drc $drc_file -verbose 1 {*}$seed_args {*}$route_args} message]

    # Held wires back to their own type, then compared
    set moved {}
    dict for {name entry} $held {
        lassign $entry net type encoding
        if {[$net getWire] eq "NULL"} {
            lappend moved $name
            continue
        }
        if {[wire_set_type $net $type] ne "" || [wire_encoding [$net getWire]] ne $encoding} {
            lappend moved $name
        }
    }
    if {$failed} {
        fail "eco1 route: the router stopped: $message"
    }
    if {[llength $moved]} {
        fail "eco1 route: [llength $moved] held wires changed: [lrange $moved 0 9]"
    }
    set violations [drt::detailed_route_num_drvs]
    puts [format "flow: eco1 route: %d nets routed, %d wires held unchanged, %d violations, %.1f s" \
        [expr {[dict size $changed] + [llength $unrouted]}] [dict size $held] $violations \
        [expr {([clock milliseconds] - $start) / 1000.0}]]
    return $violations
}
