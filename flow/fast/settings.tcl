# SPEED GRADE
# Read after flow/settings.tcl when LAYOUT_VARIANT is fast. The grade takes the compact
# derivative's outline, floorplan, pins and grid (specification, Speed grade), with clk at 833 ps
# in func and mbist and a build folder of its own.
source flow/compact/settings.tcl
set build_dir build/fast/flow

# PERIOD
# The constraints read the period of clk from DCU_CLK_PERIOD_PS (constraints/skiver_dcu_common.sdc).
# flow/fast.mk passes it to every session, and a session started otherwise gets it here.
set fast_period 833
if {[info exists ::env(DCU_CLK_PERIOD_PS)] && $::env(DCU_CLK_PERIOD_PS) != $fast_period} {
  error "DCU_CLK_PERIOD_PS is $::env(DCU_CLK_PERIOD_PS), and the speed grade runs clk at $fast_period ps"
}
set ::env(DCU_CLK_PERIOD_PS) $fast_period

# CONSTRAINTS
# The grade carries the repair of the BIST entry, whose constraints are a patched copy
# (flow/repair.mk).
set constraints_dir build/repair/src/constraints
set func_sdc $constraints_dir/skiver_dcu_func.sdc
set shift_sdc $constraints_dir/skiver_dcu_shift.sdc
