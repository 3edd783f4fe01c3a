source flow/settings.tcl
source flow/procs.tcl
load_stage $build_dir/2_2_floorplan.odb 0

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [[$bterm getNet] getSigType] eq "SIGNAL"} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# BAND
# Side pins stay within the logic band, from the core's bottom edge to the tall row.
set core [[block] getCoreArea]
set die [[block] getDieArea]
set band_top [microns [$core yMax]]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set band_top [expr {min($band_top, [microns [[$inst getBBox] yMin]])}]
  }
}
set band_low [expr {[microns [$core yMin]] + $band_pin_margin}]
set band_high [expr {$band_top - $band_pin_margin}]
set die_width [microns [$die dx]]

# WEST AND EAST
set_io_pin_constraint -region left:$band_low-$band_high -group -order \
  -pin_names [port_names {pix_valid pix_sof pix_depth* pix_amp*}]
set_io_pin_constraint -region right:$band_low-$band_high -group -order \
  -pin_names [port_names {map_valid map_data*}]

# SOUTH
set south_ports {
  control {ctl_rst_n ctl_clk reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}
  clock   {rst_n clk}
  bist    {bist_en bist_start bist_done bist_fail*}
  test    {test_mode scan_en scan_in* scan_out*}
}
foreach {region low high} $south_regions {
  set from [expr {$low * $die_width}]
  set to [expr {$high * $die_width}]
  set_io_pin_constraint -region bottom:$from-$to -group -order \
    -pin_names [port_names [dict get $south_ports $region]]
}

place_pins -hor_layers $side_layers -ver_layers $south_layers -corner_avoidance 2 \
  -write_pin_placement $build_dir/pin_order.tcl

write_stage 2_3_pins
