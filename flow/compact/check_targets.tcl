# COMPACT DERIVATIVE
# The floorplan check's targets for the derivative, read after those of the frozen design when
# LAYOUT_VARIANT is compact. The specification's section "Compact derivative" states them.
set target_utilization 70.0
set target_core {311.256 238.140}  ;# 5,764 sites by 882 rows, um
set target_die {315.576 242.460}   ;# 76,515 um^2, at most 76,600
set target_channel 12.0
set target_strip_channel 20.0
set target_pin_order doc/pin_order.csv
