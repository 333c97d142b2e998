# A routed database with filler cells placed, as the finish stage does

read_db $::env(PROBE_DB)
set fillers {}
foreach vt {L SL R} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        if {[[ord::get_db] findMaster ${name}_ASAP7_75t_$vt] ne "NULL"} {
            lappend fillers ${name}_ASAP7_75t_$vt
        }
    }
}
filler_placement $fillers
write_db $::env(PROBE_OUT).odb
