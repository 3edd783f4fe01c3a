# LIBRARIES
set design skiver_dcu
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set build_dir build/flow
set constraints_dir constraints
set func_sdc $constraints_dir/skiver_dcu_func.sdc
set shift_sdc $constraints_dir/skiver_dcu_shift.sdc

set macro_masters {fakeram7_2048x39 fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram_256x128}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor {L SL R} { string cat $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }]
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $platform_dir/lib/NLDM/$master.lib }]

# LVT comes first and gives flops, clock buffers, taps and ties. SLVT is open to timing repair.
# RVT cells that the wrappers name are turned into LVT in the scan stage.
set threshold_flavors {L SL}
set corners {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF
foreach corner $corners {
  set libraries($corner) {}
  foreach flavor $threshold_flavors {
    lappend libraries($corner) {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}VT_$corner_tag($corner)_nldm_*.lib*]]
  }
  lappend libraries($corner) {*}$macro_libs
}
# Flops, latches and clock gates keep their sizes until the clock tree is built.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DLL* DHL* ICG*}
set slvt_share_max 0.25

# FLOORPLAN
set site asap7sc7p5t
set utilization 0.54               ;# at the outline's freeze
set aspect_ratio 1.3               ;# core width over height
set frozen_core_width 347.868
set frozen_core_height 267.570
set core_margin 2.16               ;# die edge to core edge, eight rows
set macro_halo 1.0
set channel_width 16.0             ;# between the pin edges of a facing pair
set back_gap 2.0                   ;# between back-to-back macros, under a hard blockage
set small_macro_gap 2.0            ;# between a tall macro and the small macro below it

# Tall row, west to east. The first of each pair is mirrored so its pins face the channel.
set tall_row {
  l0_bank 0  l0_bank 1
  l0_bank 2  l0_bank 3
  l0_bank 4  l0_bank 5
  l0_bank 6  l1_bank 0
  l1_bank 1  l1_bank 2
}

# Small macros, each under the body of one tall position, pin edge aligned with the tall pin edge
set small_macros {
  line_buf 0 0
  line_buf 1 1
  lc_bank  0 3
  lc_bank  1 4
  lc_bank  2 5
  lc_bank  3 6
  ray_col  - 7
  ray_row  - 8
  prev_row - 9
}

# Expected bank groups: master and count
set macro_groups {
  l0_bank  fakeram7_2048x39 7
  l1_bank  fakeram7_2048x39 3
  lc_bank  fakeram_256x64   4
  line_buf fakeram7_128x64  2
  ray_col  fakeram7_256x32  1
  ray_row  fakeram7_256x32  1
  prev_row fakeram_256x128  1
}

# PINS
set side_layers {M4 M6}            ;# west and east edges
set south_layers {M5 M7}
set band_pin_margin 4.0            ;# keeps side pins clear of the corners and the macro row

# Fractions of the die width for the south edge, west to east
set south_regions {
  control 0.08 0.46
  clock   0.48 0.52
  bist    0.56 0.72
  test    0.74 0.90
}

# POWER GRID
set rail_pitch 0.54
set strap_pitch 5.4
set upper_strap_width 1.6
set upper_strap_pitch 21.6

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
set scan_chains 8
set chain_balance 0.10             ;# longest and shortest chain within 10%
set lockup_cell DLLx1_ASAP7_75t_L
set scan_out_gate AND2x2_ASAP7_75t_L
set scan_twins {
  DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3  DFFHQx4 SDFHx4
  DFFLQNx1 SDFLx1  DFFLQNx2 SDFLx2  DFFLQNx3 SDFLx3  DFFLQx4 SDFLx4
}
set scan_inverter INVx2            ;# rebuilds Q where a twin has QN only

# PLACEMENT
set place_density 0.60
set setup_margin 0

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

# DERIVATIVE LAYOUT
# A derivative of the design names its folder under flow/ in LAYOUT_VARIANT. Its settings.tcl is
# read here, after these, and its closure.tcl and eco_settings.tcl after the closure and ECO
# settings, so that it may change any of them. Without LAYOUT_VARIANT nothing changes.
proc variant_settings {part} {
  if {[info exists ::env(LAYOUT_VARIANT)] && $::env(LAYOUT_VARIANT) ne ""} {
    uplevel #0 [list source flow/$::env(LAYOUT_VARIANT)/$part.tcl]
  }
}
variant_settings settings
