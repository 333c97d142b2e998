# A routed database whose nets with a non-default rule have their wires written as FIXED

source flow/lib.tcl
source flow/srg/eco1_route.tcl
read_db $::env(PROBE_DB)
set held 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        set reason [wire_set_type $net FIXED]
        if {$reason ne ""} {
            fail "[$net getName]: $reason"
        }
        incr held
    }
}
puts "probe: $held wires of nets with a non-default rule written as FIXED"
write_db $::env(PROBE_OUT).odb
