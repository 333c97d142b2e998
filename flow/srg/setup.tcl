# SRG block settings, sourced by every stage

set design srg
set stream_symbols [expr {[info exists ::env(STREAM_SYMBOLS)] ? $::env(STREAM_SYMBOLS) : 4}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/srg"}]
set kit_dir build/kit
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set seed [expr {[info exists ::env(SEED)] ? $::env(SEED) : 1}]

# Sources
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
    set rtl_files $::env(RTL_FILES)
} else {
    set rtl_files [concat rtl/srg_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/srg_pkg.sv]]]
}
set sdc_files(func) constraints/func.sdc
set sdc_files(shift) constraints/shift.sdc

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $platform_dir/lib/NLDM
set tech_lef_source $platform_dir/lef/asap7_tech_1x_201209.lef
# V9 and Pad stand above M9 in the kit. Left alone they sat straight on M7, and the detailed router
# crashed in track assignment (signal 11 in FlexTAWorker::initFixedObjs) until they went too.
set removed_layers {V7 M8 V8 M9 V9 Pad}
set tech_lef $kit_dir/asap7_tech_m7.lef
set top_routing_layer M7

# LVT is the main threshold, SLVT is allowed where timing needs it
set vt_list {L SL}
set cell_lefs {}
foreach vt $vt_list {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Corners: SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
set corners {ss tt ff}
array set corner_tag {ss SS tt TT ff FF}
proc corner_libs {corner} {
    global kit_dir kit_lib_dir vt_list corner_tag
    set files {}
    foreach vt $vt_list {
        set vt_name [dict get {L LVT SL SLVT R RVT} $vt]
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set found [glob -nocomplain -tails -directory $kit_lib_dir \
                asap7sc7p5t_${group}_${vt_name}_$corner_tag($corner)_nldm_2*.lib*]
            if {[llength $found] != 1} {
                error "expected one Liberty file for $group $vt_name $corner, found: $found"
            }
            lappend files $kit_dir/lib/[string map {.gz {}} [lindex $found 0]]
        }
    }
    return $files
}

# Macros: typical views only, so timed with a 10% derate
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set slvt_limit_pct 25

# Scan
set scan_chains 8
set scan_cfg_chain 7
set scan_flops {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_excluded_module srg_reset_sync
