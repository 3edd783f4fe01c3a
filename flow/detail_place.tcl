source flow/settings.tcl
source flow/procs.tcl
load_stage $build_dir/3_3_repair.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
# Repair added cells after the last global connection.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_stage 3_4_place
