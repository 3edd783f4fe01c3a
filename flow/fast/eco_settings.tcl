# SPEED GRADE
# Read after flow/eco_settings.tcl when LAYOUT_VARIANT is fast: the compact derivative's.
source flow/compact/eco_settings.tcl
