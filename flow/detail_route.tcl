source flow/settings.tcl
source flow/procs.tcl
source flow/closure.tcl
load_stage $build_dir/5_1_global_route.odb 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
file mkdir $build_dir/reports

detailed_route -droute_end_iter $route_end_iteration -verbose 1 \
  -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/reports/maze.log
check_antennas -report_file $build_dir/reports/antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_stage 5_2_route
