include flow/eco_config.mk

# The speed grade's synthesis and stream-out, in a platform folder of its own. flow/fast.mk sets
# DCU_CLK_PERIOD_PS, from which ABC takes its period (flow/config.mk). The sources are the patched
# copy that carries the repair of the BIST entry (flow/repair.mk).
export VERILOG_FILES = $(sort $(wildcard build/repair/src/rtl/*.sv))
export SDC_FILE = build/repair/src/constraints/skiver_dcu_func.sdc
export WORK_HOME = build/fast/orfs

# ABC's delay script
export ABC_AREA = 1
