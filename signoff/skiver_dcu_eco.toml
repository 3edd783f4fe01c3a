include = ["signoff/skiver_dcu.limits.toml", "signoff/skiver_dcu_eco_except.toml"]
design = "eco/design.json"

# The ECO's database and its patched, resynthesized netlist. A stage of the ECO can stand in for
# the final database while the ECO is being built (signoff run ... -D layout=7_1_netlist).
[vars]
layout = "7_final"

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/$layout.odb"
gds = "build/eco/flow/7_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/skiver_dcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skiver_dcu_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/skiver_dcu_mbist.sdc"]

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
# The ECO starts from the frozen design's final database. Its own cells carry the prefix eco1_:
# the gates of the new counter logic, the clock buffers of the SRAM clock lead and the repair's
# buffers. The gates of the old counter logic that drive nothing after the change are removed.
# signoff/skiver_dcu_eco_except.toml lists these changes for the comparison. The collar registers of the first two
# level-0 banks that lead their macro's clock by less than 25 ps at FF take their clock from the
# new buffers. Fillers, which the comparison leaves out, are put back where no new cell covers
# them.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1: saturating drop and truncation counters replace the counter logic of u_regs, and the early collar registers of u_l0_bank_0 and u_l0_bank_1 move to clock buffers of their own"

# ECO GOALS
# Set from the size of the patch before the ECO's first layout run. The resynthesized cone of the
# 32 counter registers has 130 gates, 13 of them buffers, which the ECO leaves out. The collar
# registers of the two banks sit on 18 clock leaves, and each leaf gets one buffer at most. The
# repair may add two buffers to each changed or re-clocked register, the 32 counter registers and
# the 104 collar registers of the two banks.
[[goal]]
figure = "cells_added"
max = 407                          # 117 gates, 18 clock buffers and 272 repair buffers

# The old cone of the 32 registers in the frozen design has 118 gates, and only those can go.
[[goal]]
figure = "cells_removed"
max = 118

# Every cell of the frozen design keeps its size and place.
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
max = 4200                         # 2 x 4 x (407 + 118)
