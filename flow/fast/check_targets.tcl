# SPEED GRADE
# Read after the frozen design's targets in flow/check_floorplan.tcl when LAYOUT_VARIANT is fast: the
# compact derivative's, since the grade keeps its outline, floorplan and pins.
source flow/compact/check_targets.tcl
