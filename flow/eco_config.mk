include flow/config.mk

# The ECO's patched copy of the RTL, synthesized with the frozen design's settings
export VERILOG_FILES = $(sort $(wildcard build/eco/src/rtl/*.sv))
export WORK_HOME = build/eco/orfs
