source flow/settings.tcl
source flow/procs.tcl
load_stage $build_dir/2_4_taps.odb 0

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# UPPER GRID
# M6 and M8 both run east to west, so sparse M7 straps join them. The default via arrays on V6
# and V8 break the cut spacing, so their pitch is set.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $upper_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing 1.6 -pitch $upper_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing 1.6 -pitch $upper_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# M5 straps cross the macros' horizontal M4 supply pins and meet the core grid's M6 above. The
# halo keeps core straps off the pin edges only: above and below a macro they run up to its edge,
# or the rail of a row one halo away loses its via at the strap's cut end.
define_pdn_grid -name sram -macro -cells $macro_masters -halo [list $macro_halo 0] -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_stage 2_5_pdn
