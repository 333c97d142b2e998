# Copies of the SS models with the hold constraint of dn2_ready (data rising) 5 ps lower, which lets
# data arrive 5 ps earlier than the block allows. Usage: tclsh models_hold_5ps.tcl LATE EARLY OUTDIR

lassign $argv late early out_dir
set pin dn2_ready

foreach file [list $late $early] {
    set in [open $file]
    set lines [split [read $in] \n]
    close $in

    set current ""
    set type ""
    set table ""
    set edited 0
    set out {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> current]} {
            set type ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
        } elseif {$current eq $pin && $type eq "hold_rising" && $table eq "rise_constraint"
                && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
            set line $head[format %.5f [expr {$value - 5.0}]]$tail
            incr edited
        }
        lappend out $line
    }
    if {$edited != 1} {
        puts "models_hold_5ps: $file: $edited hold constraints of $pin edited, expected 1"
        exit 1
    }

    set handle [open [file join $out_dir [file tail $file]] w]
    puts -nonewline $handle [join $out \n]
    close $handle
}
puts "models_hold_5ps: hold of $pin (rise) 5 ps lower in [file join $out_dir [file tail $late]] and [file tail $early]"
