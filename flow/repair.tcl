source flow/settings.tcl
source flow/procs.tcl
load_stage $build_dir/3_2_scan_chains.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
estimate_parasitics -placement

# PORT BUFFERS
# buffer_ports leaves out the inputs under case analysis, yet they switch in the test modes, so
# those get their buffer by name.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en bist_en} {
  set net [[[block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -buffer_name input_$port -net_name ${port}_buffered
  }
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
