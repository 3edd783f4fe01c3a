# SPEED GRADE
# Read after flow/closure.tcl when LAYOUT_VARIANT is fast: the compact derivative's.
source flow/compact/closure.tcl

# COLLAR DELAY
# From the tree stage to the routed database the clock lead at FF of l1_bank[2] fell by 11.6 ps
# and that of ray_row by 12.6 ps, against 8 ps in the compact derivative, so the collar stage
# aims 16 ps above the specification's 25 ps.
set collar_lead_margin 16.0
