# SPEED GRADE
# Read after flow/closure.tcl when LAYOUT_VARIANT is fast: the compact derivative's.
source flow/compact/closure.tcl

# COLLAR DELAY
# From the tree stage to the routed database the clock lead at FF of l1_bank[2] fell by 11.6 ps
# and that of ray_row by 12.6 ps, against 8 ps in the compact derivative, so the collar stage
# aims 14 ps above the specification's 25 ps.
set collar_lead_margin 14.0

# PORT BRANCHES
# The latest collar registers stand about 66 ps after the mean arrival, so the earliest port
# register may stand at most 30 ps ahead of it to keep the register spread under 100 ps. Port
# branches that end after their target are lifted again (clock_tree.tcl). The pixel registers lie
# by the west edge, three repeaters from the trunk's highest tap, and reached their target only
# from the root buffer's output, as the SRAM branches may.
set port_skew_floor 30
set port_lift_passes 3
set port_top_levels 2
