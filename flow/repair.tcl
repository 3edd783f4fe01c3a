source flow/settings.tcl
source flow/procs.tcl
load_stage $build_dir/3_2_scan_chains.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
estimate_parasitics -placement

# SCAN ENABLE
# The functional constraints hold scan_en low by case analysis, which hides its net, some 11,000
# scan flops wide, from buffering and electrical repair. It switches in shift, so the hold is
# lifted here. Its paths and the scan outputs that it gates are left to the shift mode, which
# times them at the tester's period.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_false_path -to [get_ports scan_out[*]]

# PORT BUFFERS
# buffer_ports leaves out test_mode and bist_en, which case analysis still holds, yet they switch
# between modes, so they get their buffer by name.
buffer_ports -inputs -outputs
foreach port {test_mode bist_en} {
  set net [[[block] findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -buffer_name input_$port -net_name ${port}_buffered
}

# ELECTRICAL AND SETUP REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin

# FIGURES
report_worst_slack -max
report_tns
report_design_area
set cells 0
set slvt 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_stage 3_3_repair
