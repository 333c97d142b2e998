# Revision 2's DEF and netlist from the ECO's routed database, for the GDS and the hand-off

source flow/srg/setup.tcl
source flow/lib.tcl
stage_begin eco1_finish

# The database is the route's own, so the DEF keeps the router's patch wires. Nothing here
# extracts, and nothing saves the database.
load_stage eco1
write_def $build_dir/eco1.def

set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog $build_dir/eco1.v -remove_cells $physical_masters
stage_end
