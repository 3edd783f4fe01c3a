# ECO 2
# Read after flow/closure.tcl when LAYOUT_VARIANT is eco2. ECO 2 repairs to the margins of the
# frozen design and changes none of them.
