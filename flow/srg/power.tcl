# Power grid: rails on M1 and M2, straps on M5, M6 and M7, and M7 as the block's supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M7 straps run the full height and are the block's supply pins, where the top level feeds it.
# A pair every 10 um serves the macro rows, and one grid cannot change its pitch by band.
# V6 cuts at the tool's default pitch stand 34 nm apart against the deck's 45, hence the cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.0 -offset 2.0 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Macro grids
# The macros stand upright, so their M4 rails run east to west and M5 straps cross them all. Each
# macro gets its own pairs of M5 straps every 2.7 um, kept 1 um clear of both long edges so that
# none lands on the pin edge. M6 over the macros is the only layer on which signals cross a macro
# group east to west, so its straps keep the core grid's pitch of 5.4 um.
foreach master_name $macro_masters {
    define_pdn_grid -name macro_$master_name -macro -cells $master_name -orient {R0 R180 MX MY} \
        -voltage_domains CORE -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y] \
        -grid_over_boundary
    add_pdn_stripe -grid macro_$master_name -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
    add_pdn_stripe -grid macro_$master_name -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
    add_pdn_connect -grid macro_$master_name -layers {M4 M5}
    add_pdn_connect -grid macro_$master_name -layers {M5 M6}
    add_pdn_connect -grid macro_$master_name -layers {M6 M7} -cut_pitch 0.078
}

pdngen
