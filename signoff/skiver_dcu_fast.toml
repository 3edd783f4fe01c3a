include = "signoff/skiver_dcu_fast.limits.toml"
design = "fast/design.json"

# The speed grade: the design of release 1.2 (the ECO's patched RTL) with the repair of the BIST
# entry and its constraints (eco/repair/, copied by make repair-src), synthesized again with clk at
# 833 ps and laid out in the outline and floorplan of the compact derivative. Its design
# description names clk at 0.833 ns, so that the bench runs the workload at the constraints' period,
# and each mode passes that period to the constraints in DCU_CLK_PERIOD_PS. A stage can stand in for
# the final database while the layout is being built (signoff run ... -D layout=3_4_place).
[vars]
layout = "6_final"

[files]
synth = "build/fast/flow/1_synth.v"
odb = "build/fast/flow/$layout.odb"
gds = "build/fast/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/repair/src/constraints/skiver_dcu_func.sdc"]
vars = { DCU_CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["build/repair/src/constraints/skiver_dcu_shift.sdc"]
vars = { DCU_CLK_PERIOD_PS = "833" }

[[mode]]
name = "mbist"
sdc = ["build/repair/src/constraints/skiver_dcu_mbist.sdc"]
vars = { DCU_CLK_PERIOD_PS = "833" }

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
