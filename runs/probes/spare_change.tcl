# For each named spare cell, its pin A and the nearest signal net of up to 8 pins that is driven by
# another cell, written as the change list for small_change.tcl

read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set changes {}
foreach spare_name $::env(PROBE_SPARES) {
    set spare [$block findInst $spare_name]
    lassign [$spare getLocation] sx sy
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance >= $best_distance} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
                || [llength [$net getITerms]] > 8 || [$net getName] in [lmap {i p n} $changes {set n}]} {
                continue
            }
            set best [$net getName]
            set best_distance $distance
        }
    }
    lappend changes $spare_name A $best
    puts "probe: $spare_name/A (tied to [[[$spare findITerm A] getNet] getName]) to $best, [expr {$best_distance / 1000.0}] um away"
}
set file [open $::env(PROBE_OUT) w]
puts $file $changes
close $file
