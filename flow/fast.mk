# SPEED GRADE
# The design of release 1.2 with clk at 833 ps in func and mbist, laid out in the outline and
# floorplan of the compact derivative (specification, Speed grade). The Makefile hands the grade's
# targets to this file (make -f flow/fast.mk), so that the builds of releases 1.1 to 1.3 never read
# it. Its netlist is the ECO's patched RTL synthesized again at the grade's period, and its stages
# are those of the compact derivative, read with the grade's settings (LAYOUT_VARIANT=fast,
# flow/fast/), which take the compact derivative's and set the period, with a build folder of its own.
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_CORES ?= 6

include flow/flow.mk
include flow/clock.mk
include flow/views.mk
include flow/eco.mk
include flow/repair.mk

# The grade's period in ps. flow/fast/settings.tcl states it for the layout sessions, and
# signoff/skiver_dcu_fast.toml and fast/design.json for the sign-off command.
FAST_PERIOD_PS := 833
FAST_ENV := LAYOUT_VARIANT=fast DCU_CLK_PERIOD_PS=$(FAST_PERIOD_PS)
FAST_BUILD := build/fast
FAST_FLOW := $(FAST_BUILD)/flow
FAST_STAMPS := $(FAST_FLOW)/stamps
FAST_CONFIG := signoff/skiver_dcu_fast.toml
FAST_COMMON := $(FLOW_COMMON) flow/compact/settings.tcl flow/fast/settings.tcl
FAST_CLOSURE := $(FLOW_CLOSURE) flow/compact/closure.tcl flow/fast/closure.tcl
FAST_ECO := flow/eco_settings.tcl flow/compact/eco_settings.tcl flow/fast/eco_settings.tcl
FAST_ECO1 := flow/eco1_settings.tcl flow/fast/eco1_settings.tcl
FAST_GLOBAL_PLACED_ODB := $(FAST_FLOW)/3_2_scan_chains.odb
FAST_PLACED_ODB ?= $(FAST_FLOW)/3_4_place.odb
FAST_ODB := $(FAST_FLOW)/6_final.odb
# The layout stages run at a thread count of their own, since placement and routing follow it.
FAST_CORES ?= 12
FAST_STAGE = $(FAST_ENV) /usr/bin/time -f 'fast $(1): %e s, %M kB' \
  openroad -exit -no_init -threads $(FAST_CORES) -log $(FAST_FLOW)/logs/$(1).log $(2)

.PHONY: fast fast-synth fast-floorplan fast-global-place fast-place fast-clock-tree fast-global-route fast-route \
  fast-floorplan-check fast-floorplan-check-cases fast-early fast-ci

define fast_stamp
$(FAST_STAMPS)/$(1).md5: $(2) FORCE_FLOW_STAMP
	@mkdir -p $$(@D) $(FAST_FLOW)/logs
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# name, script, input, further inputs
define fast_stage
$(eval $(call fast_stamp,$(1),$(FAST_FLOW)/$(3) $(2) $(FAST_COMMON) $(4)))
$(FAST_FLOW)/$(1).odb: $(FAST_STAMPS)/$(1).md5
	$(call FAST_STAGE,$(1),$(2))
endef

# SYNTHESIS
# The ECO's patched copy of the RTL with the frozen design's synthesis settings, at the grade's
# period: ABC maps for it (flow/config.mk), in a platform folder of the grade's own.
FAST_ORFS = $(FAST_ENV) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/fast/config.mk \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)'
FAST_ORFS_RESULTS := $(FAST_BUILD)/orfs/results/asap7/skiver_dcu/base

$(FAST_STAMPS)/synth_command.txt: FORCE_FLOW_STAMP
	@mkdir -p $(@D)
	@echo 'DONT_USE_CELLS=$(SYNTH_DONT_USE) $(FAST_ENV)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call fast_stamp,synth,$(REPAIR_RTL) flow/config.mk flow/eco_config.mk flow/fast/config.mk flow/synth_canonicalize.tcl \
  flow/synth_keep_d.v $(FAST_STAMPS)/synth_command.txt $(REPAIR_SDC)))
$(FAST_FLOW)/1_synth.v: $(FAST_STAMPS)/synth.md5
	$(FAST_ORFS) clean_synth
	$(FAST_ORFS) synth
	@grep -qx '$(FAST_PERIOD_PS)' $(FAST_ORFS_RESULTS)/clock_period.txt || \
	  { echo "synthesis did not map for $(FAST_PERIOD_PS) ps: $$(cat $(FAST_ORFS_RESULTS)/clock_period.txt)"; exit 1; }
	cp $(FAST_ORFS_RESULTS)/1_2_yosys.v $@

fast-synth: $(FAST_FLOW)/1_synth.v

# STAGES
# The compact derivative's floorplan script, and the pin, tap, grid, placement, tree and routing
# stages of the frozen flow, under the grade's settings.
$(eval $(call fast_stage,2_1_scan,flow/scan_swap.tcl,1_synth.v))
$(eval $(call fast_stage,2_2_floorplan,flow/compact/floorplan.tcl,2_1_scan.odb))
$(eval $(call fast_stage,2_3_pins,flow/pins.tcl,2_2_floorplan.odb))
$(eval $(call fast_stage,2_4_taps,flow/taps.tcl,2_3_pins.odb))
$(eval $(call fast_stage,2_5_pdn,flow/pdn.tcl,2_4_taps.odb))
$(eval $(call fast_stage,3_1_global_place,flow/global_place.tcl,2_5_pdn.odb,$(REPAIR_SDC)))
$(eval $(call fast_stage,3_2_scan_chains,flow/scan_chains.tcl,3_1_global_place.odb))
$(eval $(call fast_stage,3_3_repair,flow/repair.tcl,3_2_scan_chains.odb,$(REPAIR_SDC)))
$(eval $(call fast_stage,3_4_place,flow/detail_place.tcl,3_3_repair.odb,$(REPAIR_SDC)))
$(eval $(call fast_stage,4_1_tree,flow/clock_tree.tcl,3_4_place.odb,$(REPAIR_SDC) $(FAST_CLOSURE)))
$(eval $(call fast_stage,4_2_scan_order,flow/scan_order.tcl,4_1_tree.odb,$(REPAIR_SDC) $(FAST_CLOSURE)))
$(eval $(call fast_stage,4_2_collar,flow/compact/collar_delay.tcl,4_2_scan_order.odb,$(REPAIR_SDC) $(FAST_CLOSURE)))
$(eval $(call fast_stage,4_3_cts,flow/clock_repair.tcl,4_2_collar.odb,$(REPAIR_SDC) $(FAST_CLOSURE)))
$(eval $(call fast_stage,4_4_shift_hold,flow/shift_hold.tcl,4_3_cts.odb,$(REPAIR_SDC) $(REPAIR_SHIFT_SDC) $(FAST_CLOSURE)))
$(eval $(call fast_stage,5_1_global_route,flow/global_route.tcl,4_4_shift_hold.odb,$(REPAIR_SDC) $(FAST_CLOSURE)))
$(eval $(call fast_stage,5_2_route,flow/detail_route.tcl,5_1_global_route.odb,$(FAST_CLOSURE)))

fast-floorplan: $(FAST_FLOW)/2_5_pdn.odb
fast-global-place: $(FAST_GLOBAL_PLACED_ODB)
fast-place: $(FAST_FLOW)/3_4_place.odb
fast-clock-tree: $(FAST_FLOW)/4_4_shift_hold.odb
fast-global-route: $(FAST_FLOW)/5_1_global_route.odb
fast-route: $(FAST_FLOW)/5_2_route.odb

# REPAIR ON THE ROUTED DATABASE
# As in the compact derivative's flow: extraction, the shift-mode check and the repair in sessions
# of their own, then the changes routed by the ECO's route stage, up to three sessions.
$(eval $(call fast_stamp,5_2_extract,$(FAST_FLOW)/5_2_route.odb flow/extract.tcl $(FAST_COMMON)))
$(FAST_FLOW)/5_2_route.spef: $(FAST_STAMPS)/5_2_extract.md5
	$(call FAST_STAGE,5_2_extract,flow/extract.tcl)

$(eval $(call fast_stamp,5_3_shift_check,$(FAST_FLOW)/5_2_route.odb $(FAST_FLOW)/5_2_route.spef flow/eco_shift_check.tcl $(FAST_ECO) $(FAST_COMMON) $(REPAIR_SHIFT_SDC) $(FAST_CLOSURE)))
$(FAST_FLOW)/5_3_shift_misses.tsv: $(FAST_STAMPS)/5_3_shift_check.md5
	$(call FAST_STAGE,5_3_shift_check,flow/eco_shift_check.tcl)

$(eval $(call fast_stamp,5_3_eco_repair,$(FAST_FLOW)/5_2_route.odb $(FAST_FLOW)/5_2_route.spef $(FAST_FLOW)/5_3_shift_misses.tsv flow/eco_repair.tcl $(FAST_ECO) $(FAST_COMMON) $(REPAIR_SDC) $(FAST_CLOSURE)))
$(FAST_FLOW)/5_3_eco_changes.tcl: $(FAST_STAMPS)/5_3_eco_repair.md5
	$(call FAST_STAGE,5_3_eco_repair,flow/eco_repair.tcl)

FAST_ROUTE = ROUTE_IN=$(2) ROUTE_CHANGES=$(3) ROUTE_OUT=$@ ROUTE_STAGE=$(1) $(call FAST_STAGE,$(1),flow/eco1_route.tcl)

# stage, database, change list
fast_route_tries = rm -f $@.stopped.odb; \
  $(call FAST_ROUTE,$(1),$(2),$(3)) || \
  { test -f $@.stopped.odb && $(call FAST_ROUTE,$(1)_again,$@.stopped.odb,) ; } || \
  { test -f $@.stopped.odb && $(call FAST_ROUTE,$(1)_third,$@.stopped.odb,) ; }

$(eval $(call fast_stamp,5_3_eco,$(FAST_FLOW)/5_2_route.odb $(FAST_FLOW)/5_3_eco_changes.tcl flow/eco1_route.tcl $(FAST_ECO1) $(FAST_COMMON) $(FAST_CLOSURE)))
$(FAST_FLOW)/5_3_eco.odb: $(FAST_STAMPS)/5_3_eco.md5
	$(call fast_route_tries,5_3_eco,$(FAST_FLOW)/5_2_route.odb,$(FAST_FLOW)/5_3_eco_changes.tcl)

# THRESHOLD REPAIR
# The compact derivative's last setup repair, which changes no wire: cells on the paths that miss
# its margin are swapped to their SLVT twins of the same outline and pin shapes, and a second
# session reads the swapped database with the same extraction and fails unless setup and hold
# are met.
$(eval $(call fast_stamp,5_4_extract,$(FAST_FLOW)/5_3_eco.odb flow/eco1_extract.tcl $(FAST_COMMON)))
$(FAST_FLOW)/5_3_eco.spef: $(FAST_STAMPS)/5_4_extract.md5
	EXTRACT_ODB=$(FAST_FLOW)/5_3_eco.odb EXTRACT_SPEF=$@ $(call FAST_STAGE,5_4_extract,flow/eco1_extract.tcl)

FAST_VT = VT_ODB=$(2) VT_SPEF=$(FAST_FLOW)/5_3_eco.spef $(call FAST_STAGE,$(1),flow/compact/vt_repair.tcl)
$(eval $(call fast_stamp,5_4_vt,$(FAST_FLOW)/5_3_eco.odb $(FAST_FLOW)/5_3_eco.spef flow/compact/vt_repair.tcl $(FAST_COMMON) $(REPAIR_SDC) $(FAST_CLOSURE)))
$(FAST_FLOW)/5_4_eco_finish.odb: $(FAST_STAMPS)/5_4_vt.md5
	rm -f $@.new
	VT_OUT=$@.new VT_SWAPS=$(FAST_FLOW)/5_4_vt_swaps.txt $(call FAST_VT,5_4_vt,$(FAST_FLOW)/5_3_eco.odb)
	VT_CHECK=1 $(call FAST_VT,5_4_vt_check,$@.new)
	mv $@.new $@

$(eval $(call fast_stage,6_final,flow/final.tcl,5_4_eco_finish.odb,$(FAST_CLOSURE)))

# GDS
FAST_GDS_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/fast/config.mk \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)'

$(FAST_FLOW)/6_final.gds: $(FAST_FLOW)/6_final.odb
	mkdir -p $(FAST_ORFS_RESULTS) $(subst results,logs,$(FAST_ORFS_RESULTS))
	cp $(FAST_FLOW)/6_final.def $(FAST_ORFS_RESULTS)/6_final.def
	$(FAST_GDS_ORFS) do-gds GDS_ALLOW_EMPTY='fakeram.*' ADDITIONAL_GDS='$(GDS_CELLS)'
	cp $(FAST_ORFS_RESULTS)/6_final.gds $@

fast: $(FAST_FLOW)/6_final.gds

# STATIC DROP BEFORE ROUTING
# The compact derivative's estimate (flow/compact/ir_estimate.tcl) with the grade's macro estimates,
# and instance powers from the timer until a routed sign-off run of the grade gives them
# (flow/fast/power_estimate.tcl). The database is no prerequisite.
FAST_IR_STAGE ?= 4_4_shift_hold
FAST_IR_OUT = $(FAST_BUILD)/ir_estimate/$(FAST_IR_STAGE)
FAST_IR_POWER ?= $(FAST_IR_OUT)/instances.tsv
# mW, raised with the clock by 943/833
FAST_MACRO_MW := fakeram7_2048x39 3.40 fakeram_256x128 2.26 fakeram_256x64 1.36 fakeram7_128x64 0.91 fakeram7_256x32 0.68
.PHONY: fast-ir-estimate
fast-ir-estimate:
	@test -f $(FAST_FLOW)/$(FAST_IR_STAGE).odb || { echo "no file $(FAST_FLOW)/$(FAST_IR_STAGE).odb"; exit 1; }
	@mkdir -p $(FAST_IR_OUT)
	$(if $(filter $(FAST_IR_OUT)/instances.tsv,$(FAST_IR_POWER)),POWER_ODB=$(FAST_FLOW)/$(FAST_IR_STAGE).odb POWER_OUT=$(FAST_IR_POWER) \
	  $(FAST_ENV) openroad -exit -no_init -threads 2 flow/fast/power_estimate.tcl,@echo "powers from $(FAST_IR_POWER)")
	IR_ODB=$(FAST_FLOW)/$(FAST_IR_STAGE).odb IR_POWER=$(FAST_IR_POWER) IR_OUT=$(FAST_IR_OUT) IR_MACRO_MW='$(FAST_MACRO_MW)' \
	  $(FAST_ENV) openroad -exit -no_init -threads 2 flow/compact/ir_estimate.tcl

# CHECKS
# The floorplan and scan check with the compact derivative's targets, on the placed database, and
# the early sign-off run on it, as CI runs them
fast-floorplan-check: $(FAST_PLACED_ODB)
	CHECK_ODB=$(FAST_PLACED_ODB) $(FAST_ENV) openroad -exit -no_init -threads $(NUM_CORES) flow/check_floorplan.tcl

# Each case of the compact derivative spoils the placed database, and the check must fail on it by
# its own items.
fast-floorplan-check-cases: $(FAST_PLACED_ODB)
	@mkdir -p $(FAST_FLOW)/cases
	@for case in tests/cases/floorplan_compact/*.tcl; do \
	  log=$(FAST_FLOW)/cases/$$(basename $$case .tcl).log; \
	  CHECK_ODB=$(FAST_PLACED_ODB) CHECK_CASE=$$case $(FAST_ENV) openroad -exit -no_init -threads $(NUM_CORES) flow/check_floorplan.tcl > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q '^FAIL ' $$log && grep -q ' [1-9][0-9]* failed$$' $$log; then \
	    echo "$$case: check fails as it must"; grep '^FAIL ' $$log | sed 's/^/  /'; \
	  else \
	    echo "$$case: check passed or crashed, see $$log"; exit 1; \
	  fi; \
	done

fast-early: $(FAST_PLACED_ODB) repair-src
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_CORES) --early $(FAST_PLACED_ODB) --out build/signoff/fast_early

# The bench on the patched RTL with the grade's design description, which starts it at 0.833 ns
fast-bench: repair-src
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/fast_bench

# CI: the grade's flow through global placement and scan stitching, then its checks
fast-ci: $(FAST_GLOBAL_PLACED_ODB)
	$(MAKE) -f flow/fast.mk -j 3 --output-sync=target fast-floorplan-check fast-floorplan-check-cases fast-early \
	  FAST_PLACED_ODB=$(FAST_GLOBAL_PLACED_ODB) NUM_CORES=2

# FULL SIGN-OFF
# From the patched RTL to GDS, then the sign-off command and the project's own checks on the final
# database, each with a build folder of its own. The target fails at the end if any failed.
.PHONY: signoff-fast fast-signoff-run fast-final-check fast-scan-flush fast-four-state fast-clock-check fast-bench

signoff-fast: fast
	$(MAKE) -f flow/fast.mk -k -j 6 fast-signoff-run fast-final-check fast-scan-flush fast-four-state fast-clock-check

fast-signoff-run: repair-src
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

fast-final-check:
	CHECK_ODB=$(FAST_ODB) $(FAST_ENV) openroad -exit -no_init -threads $(NUM_CORES) flow/check_floorplan.tcl

fast-scan-flush:
	tb/netlist_sim.sh scan-flush $(FAST_ODB) $(FAST_BUILD)/dft/scan_flush

fast-four-state:
	tb/netlist_sim.sh four-state $(FAST_ODB) $(FAST_BUILD)/dft/four_state

fast-clock-check:
	$(FAST_ENV) $(MAKE) -f flow/fast.mk --no-print-directory -j 6 clock-check CLOCK_ODB=$(FAST_ODB) CLOCK_BUILD=$(FAST_BUILD)/clock_check

# VIEWS
# The hand-off views of the grade's final database, as for the compact derivative, in a folder of
# their own. Every session reads the constraints at the grade's period. Its pins keep the order of
# doc/pin_order_compact.csv, which the compact derivative's check compares.
FAST_VIEWS := $(FAST_BUILD)/views
.PHONY: fast-pin-order-check

views-fast: repair-src
	@test -f $(FAST_ODB) || { echo "no file $(FAST_ODB)"; exit 1; }
	$(FAST_ENV) $(MAKE) --no-print-directory -f flow/fast.mk -j$(VIEWS_JOBS) views-files \
	  VIEWS_ODB=$(FAST_ODB) VIEWS_GDS=$(FAST_FLOW)/6_final.gds VIEWS_BUILD=$(FAST_VIEWS) VIEWS_CONSTRAINTS=$(REPAIR_CONSTRAINTS)
	$(FAST_ENV) VIEWS_LIBERTY=$(FAST_VIEWS)/liberty flow/views/check.sh $(FAST_VIEWS)
	$(MAKE) --no-print-directory -f flow/fast.mk fast-pin-order-check

fast-pin-order-check:
	$(MAKE) --no-print-directory -f Makefile compact-pin-order-check COMPACT_ODB=$(FAST_ODB) COMPACT_BUILD=$(FAST_BUILD)

# PICTURES
# The placed grade with its cells colored by unit, and its routed layout, for runs/. The databases
# are no prerequisites.
.PHONY: fast-unit-picture fast-routed-picture
FAST_PICTURE_STAGE ?= 3_4_place
fast-unit-picture:
	@test -f $(FAST_FLOW)/$(FAST_PICTURE_STAGE).odb || { echo "no file $(FAST_FLOW)/$(FAST_PICTURE_STAGE).odb"; exit 1; }
	@mkdir -p $(FAST_BUILD)/pictures
	PICTURE_ODB=$(FAST_FLOW)/$(FAST_PICTURE_STAGE).odb PICTURE_BOXES=$(FAST_BUILD)/pictures/unit_boxes.txt openroad -exit -no_init -threads 1 flow/picture_boxes.tcl
	$(PYTHON_EXE) flow/picture.py $(FAST_BUILD)/pictures/unit_boxes.txt runs/fast_placed_units.png \
	  --units $(FAST_BUILD)/pictures/unit_centroids.tsv --source fast/$(FAST_PICTURE_STAGE).odb --target "make fast-unit-picture"
	@grep -v "^#" $(FAST_BUILD)/pictures/unit_centroids.tsv | column -t

# SETUP PATH CLASSES
# The failing setup endpoints of a stage at SS, by the units of their start and end registers
# (flow/fast/path_classes.tcl). The database is no prerequisite.
FAST_PATHS_STAGE ?= 3_4_place
.PHONY: fast-path-classes
fast-path-classes:
	@test -f $(FAST_FLOW)/$(FAST_PATHS_STAGE).odb || { echo "no file $(FAST_FLOW)/$(FAST_PATHS_STAGE).odb"; exit 1; }
	@mkdir -p $(FAST_BUILD)/paths
	PATHS_ODB=$(FAST_FLOW)/$(FAST_PATHS_STAGE).odb PATHS_OUT=$(FAST_BUILD)/paths/$(FAST_PATHS_STAGE).tsv \
	  PATHS_CLOCKED=$(if $(filter 4_% 5_% 6_%,$(FAST_PATHS_STAGE)),1,) \
	  $(FAST_ENV) openroad -exit -no_init -threads 4 flow/fast/path_classes.tcl
	@column -t -s $$'\t' $(FAST_BUILD)/paths/$(FAST_PATHS_STAGE).tsv | cut -c1-220

fast-routed-picture:
	@test -f $(FAST_FLOW)/6_final.gds || { echo "no file $(FAST_FLOW)/6_final.gds"; exit 1; }
	$(MAKE) --no-print-directory -f Makefile routed-picture ROUTED_GDS=$(FAST_FLOW)/6_final.gds \
	  ROUTED_PICTURE=runs/fast_routed.png ROUTED_PICTURE_SMALL=runs/fast_routed_small.png
