# Fails on a signal net with two or more pins and no wire at all. The routers' own counts do not
# show such a net: run G's ECO route left 147 of them and reported no violation. A wire that stops
# short of one of its pins is not seen here; sign-off's lvs traces those.
proc fail_unless_routed {} {
    set unrouted {}
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr nets
            if {[$net getWire] eq "NULL"} {
                lappend unrouted [$net getName]
            }
        }
    }
    if {$nets == 0} {
        fail "the design has no signal net with two or more pins"
    }
    if {[llength $unrouted]} {
        fail "[llength $unrouted] of $nets nets with two or more pins have no wire: [join [lrange $unrouted 0 9] {, }]"
    }
    puts "flow: each of the $nets signal nets with two or more pins has a wire"
}
