# read_mode_constraints (flow/srg/eco_route.tcl) on the shift clock case's netlist, with a shift SDC
# that holds scan_en at 1: it must fail. Its failure is printed under the guard's name.
source flow/srg/setup.tcl
source flow/lib.tcl
proc fail {message} {
    puts "FAIL read_mode_constraints: $message"
    exit 1
}
source flow/srg/eco_route.tcl
read_views
read_libraries ss
read_verilog tests/cases/shift_clocks_gated.v
link_design shift_clocks_gated
set sdc_files(shift) tests/cases/shift_clocks_scan_en_held.sdc
read_mode_constraints shift
puts "read_mode_constraints: scan_en free in shift"
