# Clock trees, then setup and hold repair at the slow and fast corners with propagated clocks

source flow/srg/setup.tcl
source flow/lib.tcl
stage_begin cts

load_stage place {ss ff}
read_constraints func
set_parasitic_model
set_dont_use $dont_use_cells

source flow/srg/clock.tcl

# The constraints again, now against the built trees
read_constraints func
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5

# Hold of the shift and capture paths at the test clock
read_constraints shift
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
read_constraints func

# Legalizing some 5,000 hold buffers moves cells up to 19 um, which left 35 hold misses of up to
# 11 ps in func, so hold is repaired once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
detailed_placement
global_connect
fail_unless_legal
estimate_parasitics -placement
check_constrained
report_cells cts
report_timing_summary cts
report_worst_paths cts

save_stage cts
stage_end
