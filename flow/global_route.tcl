source flow/settings.tcl
source flow/procs.tcl
source flow/closure.tcl
load_clocked_stage $build_dir/4_4_shift_hold.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
file mkdir $build_dir/reports

# ROUTING
pin_access
global_route -congestion_iterations $congestion_iterations -verbose \
  -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_timing_figures

# ELECTRICAL REPAIR
# Case analysis holds the mode ports constant, which hides their nets from electrical repair, yet
# they switch whenever the mode changes. Their cases are lifted for this repair alone. The margin
# covers the step from global-route estimates to extracted wires.
set slew_margin 10                 ;# percent of the library limit
unset_case_analysis [get_ports {test_mode bist_en}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {test_mode bist_en}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_design.rpt

# TIMING REPAIR
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_timing.rpt
global_connect

# FIGURES
estimate_parasitics -global_routing
report_timing_figures
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3
write_stage 5_1_global_route
