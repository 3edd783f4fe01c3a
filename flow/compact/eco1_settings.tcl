# COMPACT DERIVATIVE
# Read after flow/eco1_settings.tcl when LAYOUT_VARIANT is compact. The derivative routes the
# changes of its repair on the routed database with the ECO's route stage (flow/eco1_route.tcl),
# which writes its reports under this folder.
set eco_dir build/compact/flow
