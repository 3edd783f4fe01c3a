# CLOCK TREE
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L
set hold_margin 15                 ;# ps, at both corners

# GLOBAL ROUTING
set layer_adjustment 0.25
set congestion_iterations 100

# DETAILED ROUTING
set route_end_iteration 64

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

# Reads a stage after the tree, with the constraints counted from the built tree.
proc load_clocked_stage {odb} {
  global func_sdc
  set ::clock_tree_built 1
  load_stage $odb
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
