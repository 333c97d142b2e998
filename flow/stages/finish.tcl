# Fill, the final database, DEF, netlist and parasitics for the hand-off

source flow/srg/setup.tcl
source flow/lib.tcl
stage_begin finish

load_stage vt_swap
# The trees are built, so the constraints take their port budgets from the measured arrivals. Read
# without this, they left every output port 240 ps short at global route.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# Every row is filled; decap first where it fits. The placer fills beside each cell with its own
# threshold's implant, so both LVT and SLVT fillers are offered.
set fillers {}
foreach vt $vt_list {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
fail_unless_legal
fail_unless_supplied

save_stage final
write_def $build_dir/final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog $build_dir/final.v -remove_cells $physical_masters

# Parasitics at the kit's one RC set, for the timing summary and the hand-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_timing_summary final
report_worst_paths final
stage_end
