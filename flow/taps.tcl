source flow/settings.tcl
source flow/procs.tcl
load_stage $build_dir/2_3_pins.odb 0

# TAPS
# The tap cell also serves as end cap. Rows are cut back to the macro halo first, so every row
# segment beside a macro, the channels included, ends on a tap.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_stage 2_4_taps
