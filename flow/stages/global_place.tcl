# Global placement, timing driven, then the scan chains stitched by placement

source flow/srg/setup.tcl
source flow/lib.tcl
source flow/scan.tcl
source flow/srg/ports.tcl
source flow/srg/spares.tcl
stage_begin global_place

load_stage scan
read_constraints func
set_parasitic_model
set_dont_use $dont_use_cells

# Synthesis buffers go, to be placed again by repair where the wires need them, and every port
# gets a buffer beside its pin. buffer_ports passes over inputs under case analysis, and scan_en
# switches in shift, so its case analysis is lifted meanwhile.
remove_buffers
unset_case_analysis [get_ports scan_en]
buffer_ports
set_case_analysis 0 [get_ports scan_en]

# Cells take about 40% of the free rows, so a density of 0.5 spreads them over the logic bands
guide_nets_create
global_placement -timing_driven -density 0.50
guide_nets_remove

# Port registers stand near their pins (at most 30 um, else 5 um inside the pin's edge), and no scan
# chain ends on one. In run E's first placement the flip-flops of dn0_data[0] to [2] lay 50 to 55 um
# from their pins, and chain 6 ended on the flip-flop of dn3_k[2].
set moved [place_port_registers 30 5]
puts "flow: [llength $moved] port registers moved beside their pins"
scan_stitch [port_flops]

# Spare cells, fixed from here on, so that detailed placement legalizes the logic around them
place_spares
global_connect
estimate_parasitics -placement
check_constrained
report_timing_summary global_place
report_worst_paths global_place

save_stage global_place
stage_end
