# ECO 2
# Read after flow/settings.tcl when LAYOUT_VARIANT is eco2. Release 1.2's second ECO carries the
# repair of the BIST entry, whose constraints are a patched copy (flow/repair.mk).
set constraints_dir build/repair/src/constraints
set func_sdc $constraints_dir/skiver_dcu_func.sdc
set shift_sdc $constraints_dir/skiver_dcu_shift.sdc
