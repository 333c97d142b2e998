# A routed database whose signal nets are given the FIXED wire type on the net alone, the paths
# of their wires left as the router wrote them

read_db $::env(PROBE_DB)
set count 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        $net setWireType FIXED
        incr count
    }
}
puts "probe: $count nets given the FIXED wire type"
write_db $::env(PROBE_OUT).odb
