# A routed database without its route guides

read_db $::env(PROBE_DB)
set removed 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} {
        $net clearGuides
        incr removed
    }
}
puts "probe: guides taken off $removed nets"
write_db $::env(PROBE_OUT).odb
