kind = "block"
kit = "asap7"
cells = 64000                  # ceiling: 96,000 synthesized, twice the 48,000 estimate

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"               # M8 and M9 carry power only

# Estimates at 943 ps scaled with the clock (x 943/833)
[power.macro_mw]
fakeram7_2048x39 = 3.40
fakeram_256x128 = 2.26
fakeram_256x64 = 1.36
fakeram7_128x64 = 0.91
fakeram7_256x32 = 0.68

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk", "ctl_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORTS
[[timing.port]]
name = ["pix_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["map_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["bist_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# FRAME AND MBIST TIMING
[[goal]]
figure = "bench_frame_cycles"
max = 105000

[[goal]]
figure = "bench_max_coarse_cycles"
max = 14000

[[goal]]
figure = "bench_max_drain_cycles"
max = 66000

[[goal]]
figure = "bench_max_mbist_cycles"
max = 25000

# OUTLINE
# Speed grade at 1.2 GHz in the outline of the compact derivative.
[[goal]]
figure = "die_area_um2"
max = 76600
