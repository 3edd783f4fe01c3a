# CLOCK TREE
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffer_distance 60       ;# um, repeaters along the trunks
set gate_tolerance 10              ;# ps, gated branch median against the ungated median
set gate_passes 4
set early_ports {pix_* rst_n bist_en bist_start}
set early_port_levels 4            ;# input buffer, enable mux and the register
set port_clock_lead 15             ;# ps at the slow corner, latest port register ahead of the mean
set port_skew_floor 35             ;# ps at the slow corner, earliest port register ahead of the mean at most
set port_delay_buffers 4           ;# clock buffers at most in front of a port branch's end buffer
set port_lift_passes 0             ;# rounds that lift a port branch still after its target
set sram_clock_lead 90             ;# ps at the slow corner, macro clock ahead of its collar
set early_window 40                ;# ps, a branch may arrive this much earlier than its target
set early_repeater_distance 50     ;# um between a branch's buffers
set early_buffer_delay 25          ;# ps, a branch buffer and its wire, for the first guess
set early_passes 6
set early_top_levels 3             ;# port net, input buffer and root buffer carry no tap
set sram_top_levels 2              ;# an SRAM branch may tap the root buffer's output
set port_top_levels 3              ;# a port branch taps no higher than the trunk
set sram_repeater_buffer BUFx24_ASAP7_75t_L
set sram_repeater_distance 80      ;# um between an SRAM branch's repeaters
set sram_tap_offset 0              ;# um from the anchor toward the end buffer
set hold_margin 5                  ;# ps, at both corners

# SCAN ORDER
set lockup_skew 20                 ;# ps at the slow corner, launch leaf to capture leaf

# GLOBAL ROUTING
set layer_adjustment 0.25
set congestion_iterations 100

# DETAILED ROUTING
set route_end_iteration 64

# ECO
set eco_hold_margin 3              ;# ps, against the flow's own extraction

# FILL
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# The functional constraints hold scan_en low by case analysis, which hides its net, some 11,000
# scan flops wide, from buffering and electrical repair, and the shift paths from hold repair.
# It switches in shift, so the hold is lifted. Its paths and the scan outputs that it gates are
# left to the shift mode, which times them at the tester's period.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set_false_path -to [get_ports scan_out[*]]
}

# Reads a stage after the tree, with the constraints counted from the built tree. The port
# budgets take their reference register when the constraints are read, so the wires are
# estimated first.
proc load_clocked_stage {odb} {
  global func_sdc platform_dir clock_wire_layer
  set ::clock_tree_built 1
  read_libraries
  read_db $odb
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  free_scan_enable
}

proc report_slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

proc report_timing_figures {} {
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_design_area
  report_slvt_share
}

# A derivative layout may change the settings above (settings.tcl).
variant_settings closure
