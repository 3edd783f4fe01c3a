# COMPACT DERIVATIVE
# Read after flow/closure.tcl when LAYOUT_VARIANT is compact.

# COLLAR DELAY
# Collar registers within collar_lead_min of their macro's clock at FF get a later clock
# (collar_delay.tcl), between the scan order and the clock repair, which reads its database.
set collar_lead_min 25.0           ;# ps, the specification's SRAM clock lead at FF
set collar_lead_margin 8.0         ;# ps, placement estimates against extracted wires
set collar_buffer_sizes {
  BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
}
set collar_chain_max 3
set clock_repair_input 4_2_collar

# SRAM BRANCH TAPS
# The SRAM branches tap the root buffer's output, and 19 taps legalized beside it in a channel
# drew 2.4% of static drop there. Each tap stands part of the way to its macro instead.
set sram_tap_offset 20.0
