include = ["signoff/skiver_dcu.limits.toml", "signoff/skiver_dcu_eco2_except.toml"]
design = "eco/repair/design.json"

# Release 1.2: ECO 2 on the final database of ECO 1. Its RTL, testbench and constraints are the
# repaired copy of make repair-src (ECO 1's patches, then those of eco/repair/), and its netlist that
# copy synthesized with the frozen design's settings. Each mode passes the period of clk to the
# constraints in DCU_CLK_PERIOD_PS. A stage of the ECO can stand in for the final database while the
# ECO is being built (signoff run ... -D layout=7_1_netlist).
[vars]
layout = "7_final"

[files]
synth = "build/eco2/flow/1_synth.v"
odb = "build/eco2/flow/$layout.odb"
gds = "build/eco2/flow/7_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/repair/src/constraints/skiver_dcu_func.sdc"]
vars = { DCU_CLK_PERIOD_PS = "943" }

[[mode]]
name = "shift"
sdc = ["build/repair/src/constraints/skiver_dcu_shift.sdc"]
vars = { DCU_CLK_PERIOD_PS = "943" }

[[mode]]
name = "mbist"
sdc = ["build/repair/src/constraints/skiver_dcu_mbist.sdc"]
vars = { DCU_CLK_PERIOD_PS = "943" }

# MACROS
# The project's models carry the testbench's read fault hooks. The kit ships only an empty stub
# for fakeram7_128x64.
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.bridge_req*", "u_regs.bridge_ack*"]
reason = "request and acknowledge levels of the register bridge, each through a two-flop dcu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.bridge_we*", "u_reg_bridge.bridge_addr*", "u_reg_bridge.bridge_wdata*", "u_regs.bridge_rdata*"]
reason = "held stable while the request or acknowledge level is up, and captured only once the synchronized level is seen"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through each domain's dcu_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers to the pins, and the tester holds both resets inactive while it shifts"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_out gates are inserted after synthesis; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latch where a chain passes from the ctl_clk tree to the clk tree"

[[allow]]
what = "constant_output"
names = ["map_data[59]"]
reason = "vz[19], the top bit of the 20-bit vertex z field: depth has 13 integer bits, so z = d * 64 stays below 2^19 and the bit is always zero"

# FROZEN DESIGN
# ECO 2 starts from the final database of ECO 1. Its own cells carry the prefix eco2_: the gates of
# the repaired next state of the four changed registers and the repair's buffers. The gates of the
# old logic that drive nothing after the change are removed, and
# signoff/skiver_dcu_eco2_except.toml lists them for the comparison. Fillers, which the comparison
# leaves out, are put back where no new cell covers them.
[frozen]
start = "build/eco/flow/7_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 2: repair of the BIST entry, no flush position at the abandoning edge in u_pixel_in and no word accepted with frame_abort in u_backproj"

# ECO GOALS
# Set from the netlist stage and the first repair, before the ECO's route. The repaired netlist's
# cone of the four changed registers has 60 cells, 21 of them buffers, which the ECO leaves out.
# The first repair read 12 endpoints under its hold margin, the budget of bist_en among them. The
# repair may add two buffers to each changed register and to each of those endpoints, and as many
# again after the route.
[[goal]]
figure = "cells_added"
max = 103                          # 39 gates and 64 repair buffers

# The old cone of the four registers in ECO 1's database has 59 cells, and only those can go.
[[goal]]
figure = "cells_removed"
max = 59

# Every cell of ECO 1's database keeps its size and place.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# A net is rerouted when one of its pins changes: each added cell brings at most four nets (its
# output and three inputs), each removed gate at most four. The detailed router may move as many
# again beside them to clear its markers.
[[goal]]
figure = "nets_rerouted"
max = 1296                         # 2 x 4 x (103 + 59)
