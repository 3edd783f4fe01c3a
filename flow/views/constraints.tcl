source flow/settings.tcl
source flow/procs.tcl
source flow/views/libraries.tcl
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)

# LIBRARIES AND PARASITICS
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [corner_libraries $tag] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
read_spef -corner slow $views_dir/${design}_SS.spef
read_spef -corner fast $views_dir/${design}_FF.spef

# CONSTRAINTS
# The port budgets take their reference register from the built tree, at both corners.
set ::clock_tree_built 1
read_sdc $constraints_dir/${design}_$mode.sdc
write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
