# fail_unless_routed (flow/srg/check_routed.tcl) on the vt_mix_slvt case's netlist, which has nets
# between cells and no wire: it must fail. Its failure is printed under the check's name.
source flow/lib.tcl
proc fail {message} {
    puts "FAIL check_routed: $message"
    exit 1
}
source flow/srg/check_routed.tcl
read_db build/checks/cases/vt_mix_slvt.odb
fail_unless_routed
