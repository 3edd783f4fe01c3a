source flow/settings.tcl
source flow/procs.tcl

# EXTRACTION
# The kit has one set of RC rules, which serves both corners. Extraction rewrites the wires in
# memory, and a detailed route in the same session then finds thousands of faults on untouched
# nets, so the ECO reads this SPEF in a session of its own.
read_db $build_dir/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
