# Builds the spare_tie_released case: spares used as an ECO uses them, and one unused spare's input
# released from its tie net and left open
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/srg"}]
read_db $build_dir/global_place.odb
set block [ord::get_db_block]

# Spares and their tie nets are kept from repair, so each edit lifts that and puts it back
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    set old [$iterm getNet]
    set old_kept [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    $inst setDoNotTouch 0
    if {$old_kept} {
        $old setDoNotTouch 0
    }
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    if {$old_kept} {
        $old setDoNotTouch 1
    }
    $inst setDoNotTouch $kept
}

set flop [$block findInst spare_1_dff_0]
set buffer [$block findInst spare_1_buf_0]
set released [$block findInst spare_2_nand2_0]
foreach inst [list $flop $buffer $released] {
    if {$inst eq "NULL"} {
        puts "spare_tie_released: clusters 1 and 2 are not complete"
        exit 1
    }
}

# The scan flop on core_clk's own net nearest to cluster 1
set clock [[$block findBTerm core_clk] getNet]
lassign [$flop getLocation] flop_x flop_y
set register NULL
foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$register eq "NULL" || $distance < $best} {
        set register $inst
        set best $distance
    }
}
if {$register eq "NULL"} {
    puts "spare_tie_released: no scan flop on the core_clk net"
    exit 1
}

# Used spares: the spare flip-flop takes that register's D on core_clk, and the spare buffer
# carries its output back to the register
set data [[$register findITerm D] getNet]
set delayed [odb::dbNet_create $block spare_case_delayed]
set buffered [odb::dbNet_create $block spare_case_buffered]
[$register findITerm D] disconnect
[$register findITerm D] connect $buffered
move_pin [$flop findITerm D] $data
move_pin [$flop findITerm CLK] $clock
move_pin [$flop findITerm QN] $delayed
move_pin [$buffer findITerm A] $delayed
move_pin [$buffer findITerm Y] $buffered

# The fault
move_pin [$released findITerm A] NULL

file mkdir $build_dir/cases
set out [open $build_dir/cases/spare_tie_released.csv w]
puts $out "cluster,kind,instance,function"
puts $out "1,DFFHQNx1,spare_1_dff_0,register D delayed a cycle"
puts $out "1,BUFx4f,spare_1_buf_0,delayed D to the register"
close $out
write_db $build_dir/cases/spare_tie_released.odb
