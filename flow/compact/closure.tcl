# COMPACT DERIVATIVE
# Read after flow/closure.tcl when LAYOUT_VARIANT is compact. Nothing is changed yet.
