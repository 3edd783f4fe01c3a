# SPEED GRADE
# Read after flow/closure.tcl when LAYOUT_VARIANT is fast: the compact derivative's.
source flow/compact/closure.tcl
