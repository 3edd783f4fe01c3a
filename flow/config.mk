export DESIGN_NAME = skiver_dcu
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/skiver_dcu_func.sdc
export WORK_HOME = build/flow/orfs

# MACROS
SRAM_MASTERS = fakeram7_2048x39 fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram_256x128
SRAM_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef) \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# SYNTHESIS
# LVT maps the logic. The RVT libraries are read only for the kit cells that the wrappers
# instantiate by name; mapping never picks them (DONT_USE_CELLS on the command line).
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = flow/synth_canonicalize.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(subst PLACEHOLDER,R,$(WC_NLDM_LIB_FILES_T))
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The platform reads ABC's target period off the first -period of SDC_FILE, which names the
# constraints' variable. It takes the variable's value instead: DCU_CLK_PERIOD_PS where a grade sets
# it, else the default of constraints/skiver_dcu_common.sdc.
export ABC_CLOCK_PERIOD_IN_PS := $(or $(DCU_CLK_PERIOD_PS),$(shell sed -nE 's/^set clk_period ([0-9.]+)$$/\1/p' constraints/skiver_dcu_common.sdc))
ifeq ($(ABC_CLOCK_PERIOD_IN_PS),)
  $(error no clk period in constraints/skiver_dcu_common.sdc)
endif

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T)) \
                        $(subst PLACEHOLDER,R,$(WC_NLDM_LIB_FILES_T)) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T)) \
                        $(subst PLACEHOLDER,R,$(BC_NLDM_LIB_FILES_T)) $(SRAM_LIBS)

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
