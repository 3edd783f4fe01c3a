# COMPACT DERIVATIVE
# Read after flow/eco_settings.tcl when LAYOUT_VARIANT is compact. Nothing is changed yet.
