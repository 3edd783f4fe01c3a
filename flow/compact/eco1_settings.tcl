# COMPACT DERIVATIVE
# Read after flow/eco1_settings.tcl when LAYOUT_VARIANT is compact. The derivative routes the
# changes of its repairs on the routed database with the ECO's route stage (flow/eco1_route.tcl),
# and repairs its rerouted database a second time with the ECO's repair stage
# (flow/eco1_repair.tcl). Both write their reports under this folder.
set eco_dir build/compact/flow

# The derivative has no frozen cells: with an empty prefix every cell matches the ECO's own, so the
# repair may size, buffer and move any cell, and keeps the names that the repair gives.
set eco_prefix ""
