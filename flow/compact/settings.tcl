# COMPACT DERIVATIVE
# Read after flow/settings.tcl when LAYOUT_VARIANT is compact. The same design in a die of at most
# 76,600 um^2 at about 1.3:1; doc/spec.rst, section "Compact derivative", derives each figure.
set build_dir build/compact/flow

# OUTLINE
# Fixed on the site and row grid before the first placement: 5,764 sites by 882 rows.
set utilization 0.70               ;# by the rule of release 1.2, macros counted
set aspect_ratio 1.30
set frozen_core_width 311.256
set frozen_core_height 238.140
set channel_width 12.0

# The tall row starts at the core's west edge and leaves a strip at the east end, where the
# preview macro stands at the north edge with its pin edge facing west, a channel of its own
# between it and the row.
set strip_macros {prev_row}
set small_macros {
  line_buf 0 0
  line_buf 1 1
  lc_bank  0 3
  lc_bank  1 4
  lc_bank  2 5
  lc_bank  3 6
  ray_col  - 7
  ray_row  - 8
}

# POWER GRID
# M7 to M9 at half the pitch of release 1.2. The drop computed on the placed derivative with the
# pitch of release 1.2 was 1.75% away from the clock root, which the smaller core and the same power
# raise, and 1.43% at this pitch (runs/compact.rst).
set upper_strap_pitch 10.8
