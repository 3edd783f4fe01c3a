source flow/settings.tcl
source flow/procs.tcl
source flow/closure.tcl
set ::clock_tree_built 1
read_libraries
read_db $build_dir/5_2_route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
file mkdir $build_dir/reports

# EXTRACTION
# The kit has one set of RC rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
read_sdc $func_sdc
set_propagated_clock [all_clocks]
free_scan_enable
report_timing_figures

# The ECO runs only where the routed design misses its margins.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack >= $setup_margin && $hold_slack >= $eco_hold_margin} {
  puts "no ECO needed"
  write_stage 5_3_eco
  return
}

# SNAPSHOT
proc net_terms {net} {
  return [lsort [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]]
}
set before {}
foreach net [[block] getNets] {
  dict set before [$net getName] [net_terms $net]
}
set places {}
foreach inst [[block] getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# REPAIR
set_dont_use $dont_use_cells
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose

# Wires go on every net whose pins changed, moved or are new.
set moved {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [net_terms $net]}]
  if {!$changed} {
    foreach term [$net getITerms] {
      if {[dict exists $moved [[$term getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "ECO: [dict size $moved] cells new or moved, $touched nets rerouted"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
global_connect

# ROUTING
detailed_route -droute_end_iter $route_end_iteration -verbose 1 \
  -output_drc $build_dir/reports/eco_route_drc.rpt
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
}
write_stage 5_3_eco
