# A routed database whose nets lose their non-default rules

read_db $::env(PROBE_DB)
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "probe: non-default rule taken off $cleared nets"
write_db $::env(PROBE_OUT).odb
