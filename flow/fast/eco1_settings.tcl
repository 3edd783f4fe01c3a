# SPEED GRADE
# Read after flow/eco1_settings.tcl when LAYOUT_VARIANT is fast. The grade routes the changes of
# its repair on the routed database with the ECO's route stage (flow/eco1_route.tcl), which writes
# its reports under this folder.
set eco_dir build/fast/flow
