# Builds the cell_digest_moved case: release 1.1's final database with one register moved a site
# to the right, which the ECO stage's start check must refuse
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/srg/final.odb"}]
set out build/checks/cases
read_db $odb
set inst [[ord::get_db_block] findInst {u_regs.write_go$_SDFF_PP0_}]
if {$inst eq "NULL"} {
    puts "cell_digest_moved: no register u_regs.write_go in $odb"
    exit 1
}
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 54}] $y
$inst setPlacementStatus $status
file mkdir $out
write_db $out/cell_digest_moved.odb
puts "cell_digest_moved: [$inst getName] moved from $x to [expr {$x + 54}] dbu"
