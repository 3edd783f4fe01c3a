include flow/eco_config.mk

# The speed grade's synthesis and stream-out, in a platform folder of its own. flow/fast.mk sets
# DCU_CLK_PERIOD_PS, from which ABC takes its period (flow/config.mk).
export WORK_HOME = build/fast/orfs

# ABC's delay script
export ABC_AREA = 1
