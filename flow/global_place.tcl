source flow/settings.tcl
source flow/procs.tcl
load_stage $build_dir/2_5_pdn.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
# Synthesis buffers go first, so that the timing-driven repair buffers by placement. Kept, they
# made this stage two and a half times slower. The scan inputs are still open, so the chains do
# not pull flops together before stitching.
remove_buffers
global_placement -density $place_density -timing_driven -routability_driven

report_design_area
write_stage 3_1_global_place
