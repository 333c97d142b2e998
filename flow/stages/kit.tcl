# Run-time copies of the kit: the technology cut to M7, and plain Liberty files

source flow/srg/setup.tcl
file mkdir $kit_dir/lib

# Technology LEF without the removed layers and every via or via rule that uses them
set in [open $tech_lef_source]
set lines [split [read $in] \n]
close $in

set kept {}
set block_name {}
set removed {}
foreach line $lines {
    if {$block_name eq ""} {
        if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> block_kind block_name]} {
            set block [list $line]
        } else {
            lappend kept $line
        }
        continue
    }
    lappend block $line
    if {![regexp "^END\\s+[regsub -all {\W} $block_name {\\&}]\\s*\$" $line]} {
        continue
    }
    set drop [expr {$block_kind eq "LAYER" && $block_name in $removed_layers}]
    foreach inner $block {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $inner -> layer] && $layer in $removed_layers} {
            set drop 1
        }
    }
    if {$drop} {
        lappend removed "$block_kind $block_name"
    } else {
        lappend kept {*}$block
    }
    set block_name {}
}
if {$block_name ne ""} {
    error "unterminated $block_kind $block_name in $tech_lef_source"
}
set out [open $tech_lef.tmp w]
puts -nonewline $out [join $kept \n]
close $out
file rename -force $tech_lef.tmp $tech_lef
puts "kit: removed [join $removed {, }]"

# Liberty files unpacked for yosys, abc and openroad
foreach corner $corners {
    foreach file [corner_libs $corner] {
        set source $kit_lib_dir/[file tail $file]
        if {[file exists $source.gz]} {
            exec gzip -dc $source.gz > $file.tmp
        } else {
            file copy -force $source $file.tmp
        }
        file rename -force $file.tmp $file
    }
}
puts "kit: [llength [glob $kit_dir/lib/*.lib]] Liberty files in $kit_dir/lib"
