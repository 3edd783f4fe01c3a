FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_BUILD := build/flow
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_COMMON := flow/settings.tcl flow/procs.tcl
FLOW_SDC := constraints/skiver_dcu_common.sdc constraints/skiver_dcu_func.sdc
GLOBAL_PLACED_ODB := $(FLOW_BUILD)/3_2_scan_chains.odb
PLACED_ODB ?= $(FLOW_BUILD)/3_4_place.odb
OPENROAD_STAGE = /usr/bin/time -f '$(1): %e s, %M kB' openroad -exit -no_init -threads $(NUM_CORES) -log $(FLOW_BUILD)/logs/$(1).log flow/$(2).tcl

.PHONY: synth floorplan global-place place floorplan-check floorplan-check-cases FORCE_FLOW_STAMP
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_5_pdn.odb
global-place: $(GLOBAL_PLACED_ODB)
place: $(FLOW_BUILD)/3_4_place.odb

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and is rewritten only when they change, so a
# stage runs again on new content and never on a bare change of time.
define flow_stamp
$(FLOW_STAMPS)/$(1).md5: $(2) FORCE_FLOW_STAMP
	@mkdir -p $$(@D) $(FLOW_BUILD)/logs
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE_FLOW_STAMP:

# SYNTHESIS
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 and
# DFFLQx4 have no scan twin with Q, and RVT is read only for the wrappers' named kit cells.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)'
ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/skiver_dcu/base

$(eval $(call flow_stamp,synth,$(sort $(wildcard rtl/*.sv)) flow/config.mk flow/flow.mk $(FLOW_SDC)))
$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/synth.md5
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_RESULTS)/1_synth.odb $(FLOW_BUILD)/1_synth.odb

# STAGES
# name, script, input, further inputs
define flow_stage
$(eval $(call flow_stamp,$(1),$(FLOW_BUILD)/$(3) flow/$(2).tcl $(FLOW_COMMON) $(4)))
$(FLOW_BUILD)/$(1).odb: $(FLOW_STAMPS)/$(1).md5
	$(call OPENROAD_STAGE,$(1),$(2))
endef

$(eval $(call flow_stage,2_1_scan,scan_swap,1_synth.v))
$(eval $(call flow_stage,2_2_floorplan,floorplan,2_1_scan.odb))
$(eval $(call flow_stage,2_3_pins,pins,2_2_floorplan.odb))
$(eval $(call flow_stage,2_4_taps,taps,2_3_pins.odb))
$(eval $(call flow_stage,2_5_pdn,pdn,2_4_taps.odb))
$(eval $(call flow_stage,3_1_global_place,global_place,2_5_pdn.odb,$(FLOW_SDC)))
$(eval $(call flow_stage,3_2_scan_chains,scan_chains,3_1_global_place.odb))
$(eval $(call flow_stage,3_3_repair,repair,3_2_scan_chains.odb,$(FLOW_SDC)))
$(eval $(call flow_stage,3_4_place,detail_place,3_3_repair.odb,$(FLOW_SDC)))

# CHECKS
floorplan-check: $(PLACED_ODB)
	CHECK_ODB=$(PLACED_ODB) openroad -exit -no_init -threads $(NUM_CORES) flow/check_floorplan.tcl

# Each case spoils the placed database or the settings, and the check must fail on it by its own
# items, not by a crash.
floorplan-check-cases: $(PLACED_ODB)
	@mkdir -p $(FLOW_BUILD)/cases
	@for case in tests/cases/floorplan/*.tcl; do \
	  log=$(FLOW_BUILD)/cases/$$(basename $$case .tcl).log; \
	  CHECK_ODB=$(PLACED_ODB) CHECK_CASE=$$case openroad -exit -no_init -threads $(NUM_CORES) flow/check_floorplan.tcl > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q '^FAIL ' $$log && grep -q ' [1-9][0-9]* failed$$' $$log; then \
	    echo "$$case: check fails as it must"; grep '^FAIL ' $$log | sed 's/^/  /'; \
	  else \
	    echo "$$case: check passed or crashed, see $$log"; exit 1; \
	  fi; \
	done
