include flow/config.mk

# ECO 2's copy of the RTL, with ECO 1's patch and the repair of the BIST entry (make repair-src),
# synthesized with the frozen design's settings
export VERILOG_FILES = $(sort $(wildcard build/repair/src/rtl/*.sv))
export WORK_HOME = build/eco2/orfs
