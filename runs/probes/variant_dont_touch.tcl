# A routed database whose signal nets are all marked dont_touch

read_db $::env(PROBE_DB)
set count 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        $net setDoNotTouch 1
        incr count
    }
}
puts "probe: $count nets marked dont_touch"
write_db $::env(PROBE_OUT).odb
