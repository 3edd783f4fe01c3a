source flow/settings.tcl
source flow/procs.tcl
source flow/closure.tcl
load_stage $build_dir/5_3_eco.odb 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
file mkdir $build_dir/reports

# ROUTING
# A second call of the router in the ECO's own session, after a stop on a pin without access
# point, stays at the markers that the stop left, so the route is finished in a session of its own.
# A route that the ECO's stage ended routed and without markers is only checked here.
set status_file $build_dir/reports/eco_route_status.txt
if {![file readable $status_file]} {
  error "no status of the ECO's route in $status_file"
}
set file [open $status_file]
set status [string trim [read $file]]
close $file
puts "ECO route status: $status"
set report $build_dir/reports/eco_finish_drc.rpt
if {$status eq "routed 0" && [design_is_routed]} {
  file copy -force $build_dir/reports/eco_route_drc.rpt $report
} elseif {[regexp {^(routed [0-9]+|stopped .+)$} $status]} {
  detailed_route -droute_end_iter $route_end_iteration -verbose 1 -output_drc $report
} else {
  error "unparsed status of the ECO's route: $status"
}
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
}
set file [open $report]
set markers [regexp -all {violation type} [read $file]]
close $file
if {$markers} {
  error "$markers routing violations remain after the ECO"
}
write_stage 5_4_eco_finish
