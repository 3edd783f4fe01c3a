source flow/settings.tcl
source flow/procs.tcl
source flow/closure.tcl

# SHIFT-MODE HOLD
# The functional constraints drop hold on the reset ports, which the reset synchronizers release.
# Shift mode bypasses the synchronizers and times each reset port against the tree that it
# releases, with the clock gates held open. Hold and removal are repaired here in shift mode
# alone, after the functional repair of the clock repair stage.
set ::clock_tree_built 1
read_libraries
read_db $build_dir/4_3_cts.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
report_worst_slack -min
report_checks -path_delay min -group_path_count 5

# REPAIR
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
detailed_placement
check_placement -verbose
global_connect

# FIGURES
estimate_parasitics -placement
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 5
write_stage 4_4_shift_hold
