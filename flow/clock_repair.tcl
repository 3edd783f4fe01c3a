source flow/settings.tcl
source flow/procs.tcl
source flow/closure.tcl

# TIMING WITH THE TREE
# The port budgets count from the registers' mean arrival, so the constraints are read with the
# tree built.
# A derivative may put a stage of its own between the scan order and this repair.
if {![info exists clock_repair_input]} {
  set clock_repair_input 4_2_scan_order
}
load_clocked_stage $build_dir/$clock_repair_input.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_timing_figures

# REPAIR
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# FIGURES
estimate_parasitics -placement
report_timing_figures
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3
write_stage 4_3_cts
