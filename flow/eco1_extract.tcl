source flow/settings.tcl
source flow/procs.tcl

# EXTRACTION
# In a session of its own, since extraction rewrites the wires in memory.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
