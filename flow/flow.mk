FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_BUILD := build/flow
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_COMMON := flow/settings.tcl flow/procs.tcl
FLOW_SDC := constraints/skiver_dcu_common.sdc constraints/skiver_dcu_func.sdc
GLOBAL_PLACED_ODB := $(FLOW_BUILD)/3_2_scan_chains.odb
PLACED_ODB ?= $(FLOW_BUILD)/3_4_place.odb
FLOW_CLOSURE := flow/closure.tcl
OPENROAD_STAGE = /usr/bin/time -f '$(1): %e s, %M kB' openroad -exit -no_init -threads $(NUM_CORES) -log $(FLOW_BUILD)/logs/$(1).log flow/$(2).tcl

.PHONY: synth floorplan global-place place clock-tree global-route route layout floorplan-check floorplan-check-cases FORCE_FLOW_STAMP
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_5_pdn.odb
global-place: $(GLOBAL_PLACED_ODB)
place: $(FLOW_BUILD)/3_4_place.odb
clock-tree: $(FLOW_BUILD)/4_4_shift_hold.odb
global-route: $(FLOW_BUILD)/5_1_global_route.odb
route: $(FLOW_BUILD)/5_2_route.odb
layout: $(FLOW_BUILD)/6_final.gds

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
# The platform's makefile reaches its synthesis script through two targets, which under make -j
# run it twice at once and race on its memory report (a CI run stopped on a half-written
# mem.json), so it runs one job at a time.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)'
ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/skiver_dcu/base

# The synthesis command line is stamped with the sources, so that edits to later stages of this
# file leave the netlist alone.
$(FLOW_STAMPS)/synth_command.txt: FORCE_FLOW_STAMP
	@mkdir -p $(@D)
	@echo 'DONT_USE_CELLS=$(SYNTH_DONT_USE)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call flow_stamp,synth,$(sort $(wildcard rtl/*.sv)) flow/config.mk flow/synth_canonicalize.tcl flow/synth_keep_d.v $(FLOW_STAMPS)/synth_command.txt $(FLOW_SDC)))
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
$(eval $(call flow_stage,4_1_tree,clock_tree,3_4_place.odb,$(FLOW_SDC) $(FLOW_CLOSURE)))
$(eval $(call flow_stage,4_2_scan_order,scan_order,4_1_tree.odb,$(FLOW_SDC) $(FLOW_CLOSURE)))
$(eval $(call flow_stage,4_3_cts,clock_repair,4_2_scan_order.odb,$(FLOW_SDC) $(FLOW_CLOSURE)))
$(eval $(call flow_stage,4_4_shift_hold,shift_hold,4_3_cts.odb,$(FLOW_SDC) constraints/skiver_dcu_shift.sdc $(FLOW_CLOSURE)))
$(eval $(call flow_stage,5_1_global_route,global_route,4_4_shift_hold.odb,$(FLOW_SDC) $(FLOW_CLOSURE)))
$(eval $(call flow_stage,5_2_route,detail_route,5_1_global_route.odb,$(FLOW_CLOSURE)))

# ECO
# Extraction, repair and rerouting run in sessions of their own. The repair writes its changes as
# commands, which the routing session applies to the routed database.
$(eval $(call flow_stamp,5_2_extract,$(FLOW_BUILD)/5_2_route.odb flow/extract.tcl $(FLOW_COMMON)))
$(FLOW_BUILD)/5_2_route.spef: $(FLOW_STAMPS)/5_2_extract.md5
	$(call OPENROAD_STAGE,5_2_extract,extract)

$(eval $(call flow_stamp,5_3_shift_check,$(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/5_2_route.spef flow/eco_shift_check.tcl flow/eco_settings.tcl $(FLOW_COMMON) constraints/skiver_dcu_shift.sdc $(FLOW_CLOSURE)))
$(FLOW_BUILD)/5_3_shift_misses.tsv: $(FLOW_STAMPS)/5_3_shift_check.md5
	$(call OPENROAD_STAGE,5_3_shift_check,eco_shift_check)

$(eval $(call flow_stamp,5_3_eco_repair,$(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/5_2_route.spef $(FLOW_BUILD)/5_3_shift_misses.tsv flow/eco_repair.tcl flow/eco_settings.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_CLOSURE)))
$(FLOW_BUILD)/5_3_eco_changes.tcl: $(FLOW_STAMPS)/5_3_eco_repair.md5
	$(call OPENROAD_STAGE,5_3_eco_repair,eco_repair)

$(eval $(call flow_stage,5_3_eco,eco_route,5_2_route.odb,$(FLOW_BUILD)/5_3_eco_changes.tcl $(FLOW_CLOSURE)))
$(eval $(call flow_stage,5_4_eco_finish,eco_finish,5_3_eco.odb,$(FLOW_CLOSURE)))
$(eval $(call flow_stage,6_final,final,5_4_eco_finish.odb,$(FLOW_CLOSURE)))

# GDS
# The flow's own stream-out merges the cell layouts into the final DEF. The fakeram macros have
# no layout in the kit.
GDS_CELLS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	mkdir -p $(ORFS_RESULTS)
	cp $(FLOW_BUILD)/6_final.def $(ORFS_RESULTS)/6_final.def
	$(ORFS) do-gds GDS_ALLOW_EMPTY='fakeram.*' ADDITIONAL_GDS='$(GDS_CELLS)'
	cp $(ORFS_RESULTS)/6_final.gds $@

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
