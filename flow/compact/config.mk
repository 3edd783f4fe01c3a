include flow/config.mk

# The compact derivative's stream-out, in a platform folder of its own
export WORK_HOME = build/compact/orfs
