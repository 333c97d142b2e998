# A routed database through extract_parasitics and write_db, as the flow's stages extract after saving

read_db $::env(PROBE_DB)
source /work/main/scripts/compare_wires.tcl
proc patch_count {block} {
    set count 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        for {set index 0} {$index < [$wire length]} {incr index} {
            if {([$wire getOpcode $index] & 0x1f) == 14} {
                incr count
            }
        }
    }
    return $count
}
set block [ord::get_db_block]
puts "probe: [patch_count $block] patches before extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
puts "probe: [patch_count $block] patches after extraction"
write_db $::env(PROBE_OUT).odb
