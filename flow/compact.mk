# COMPACT DERIVATIVE
# The design of release 1.2 in a smaller outline. Its netlist is the ECO's resynthesized one,
# laid out afresh: the stages are those of the frozen design, read with the derivative's settings
# (LAYOUT_VARIANT=compact, flow/compact/), with its own floorplan script and build folder.
COMPACT_BUILD := build/compact
COMPACT_FLOW := $(COMPACT_BUILD)/flow
COMPACT_STAMPS := $(COMPACT_FLOW)/stamps
COMPACT_CONFIG := signoff/skiver_dcu_compact.toml
COMPACT_COMMON := $(FLOW_COMMON) flow/compact/settings.tcl
COMPACT_CLOSURE := $(FLOW_CLOSURE) flow/compact/closure.tcl
COMPACT_ECO := flow/eco_settings.tcl flow/compact/eco_settings.tcl
COMPACT_GLOBAL_PLACED_ODB := $(COMPACT_FLOW)/3_2_scan_chains.odb
COMPACT_PLACED_ODB ?= $(COMPACT_FLOW)/3_4_place.odb
COMPACT_ODB := $(COMPACT_FLOW)/6_final.odb
# The layout stages run at a thread count of their own, since placement and routing follow it.
COMPACT_CORES ?= 10
COMPACT_STAGE = LAYOUT_VARIANT=compact /usr/bin/time -f 'compact $(1): %e s, %M kB' \
  openroad -exit -no_init -threads $(COMPACT_CORES) -log $(COMPACT_FLOW)/logs/$(1).log $(2)

.PHONY: compact compact-synth compact-floorplan compact-global-place compact-place compact-clock-tree \
  compact-global-route compact-route compact-floorplan-check compact-floorplan-check-cases compact-early

define compact_stamp
$(COMPACT_STAMPS)/$(1).md5: $(2) FORCE_FLOW_STAMP
	@mkdir -p $$(@D) $(COMPACT_FLOW)/logs
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# name, script, input, further inputs
define compact_stage
$(eval $(call compact_stamp,$(1),$(COMPACT_FLOW)/$(3) $(2) $(COMPACT_COMMON) $(4)))
$(COMPACT_FLOW)/$(1).odb: $(COMPACT_STAMPS)/$(1).md5
	$(call COMPACT_STAGE,$(1),$(2))
endef

# SYNTHESIS
# The ECO's netlist: its patched RTL synthesized with the frozen design's settings.
$(eval $(call compact_stamp,synth,$(ECO_FLOW)/1_synth.v))
$(COMPACT_FLOW)/1_synth.v: $(COMPACT_STAMPS)/synth.md5
	cp $(ECO_FLOW)/1_synth.v $@

compact-synth: $(COMPACT_FLOW)/1_synth.v

# STAGES
$(eval $(call compact_stage,2_1_scan,flow/scan_swap.tcl,1_synth.v))
$(eval $(call compact_stage,2_2_floorplan,flow/compact/floorplan.tcl,2_1_scan.odb))
$(eval $(call compact_stage,2_3_pins,flow/pins.tcl,2_2_floorplan.odb))
$(eval $(call compact_stage,2_4_taps,flow/taps.tcl,2_3_pins.odb))
$(eval $(call compact_stage,2_5_pdn,flow/pdn.tcl,2_4_taps.odb))
$(eval $(call compact_stage,3_1_global_place,flow/global_place.tcl,2_5_pdn.odb,$(FLOW_SDC)))
$(eval $(call compact_stage,3_2_scan_chains,flow/scan_chains.tcl,3_1_global_place.odb))
$(eval $(call compact_stage,3_3_repair,flow/repair.tcl,3_2_scan_chains.odb,$(FLOW_SDC)))
$(eval $(call compact_stage,3_4_place,flow/detail_place.tcl,3_3_repair.odb,$(FLOW_SDC)))
$(eval $(call compact_stage,4_1_tree,flow/clock_tree.tcl,3_4_place.odb,$(FLOW_SDC) $(COMPACT_CLOSURE)))
$(eval $(call compact_stage,4_2_scan_order,flow/scan_order.tcl,4_1_tree.odb,$(FLOW_SDC) $(COMPACT_CLOSURE)))
$(eval $(call compact_stage,4_2_collar,flow/compact/collar_delay.tcl,4_2_scan_order.odb,$(FLOW_SDC) $(COMPACT_CLOSURE)))
$(eval $(call compact_stage,4_3_cts,flow/clock_repair.tcl,4_2_collar.odb,$(FLOW_SDC) $(COMPACT_CLOSURE)))
$(eval $(call compact_stage,4_4_shift_hold,flow/shift_hold.tcl,4_3_cts.odb,$(FLOW_SDC) constraints/skiver_dcu_shift.sdc $(COMPACT_CLOSURE)))
$(eval $(call compact_stage,5_1_global_route,flow/global_route.tcl,4_4_shift_hold.odb,$(FLOW_SDC) $(COMPACT_CLOSURE)))
$(eval $(call compact_stage,5_2_route,flow/detail_route.tcl,5_1_global_route.odb,$(COMPACT_CLOSURE)))

compact-floorplan: $(COMPACT_FLOW)/2_5_pdn.odb
compact-global-place: $(COMPACT_GLOBAL_PLACED_ODB)
compact-place: $(COMPACT_FLOW)/3_4_place.odb
compact-clock-tree: $(COMPACT_FLOW)/4_4_shift_hold.odb
compact-global-route: $(COMPACT_FLOW)/5_1_global_route.odb
compact-route: $(COMPACT_FLOW)/5_2_route.odb

# REPAIR ON THE ROUTED DATABASE
# As in the frozen design's flow: extraction, the shift-mode check and the repair in sessions of
# their own, then the changes applied and rerouted.
$(eval $(call compact_stamp,5_2_extract,$(COMPACT_FLOW)/5_2_route.odb flow/extract.tcl $(COMPACT_COMMON)))
$(COMPACT_FLOW)/5_2_route.spef: $(COMPACT_STAMPS)/5_2_extract.md5
	$(call COMPACT_STAGE,5_2_extract,flow/extract.tcl)

$(eval $(call compact_stamp,5_3_shift_check,$(COMPACT_FLOW)/5_2_route.odb $(COMPACT_FLOW)/5_2_route.spef flow/eco_shift_check.tcl $(COMPACT_ECO) $(COMPACT_COMMON) constraints/skiver_dcu_shift.sdc $(COMPACT_CLOSURE)))
$(COMPACT_FLOW)/5_3_shift_misses.tsv: $(COMPACT_STAMPS)/5_3_shift_check.md5
	$(call COMPACT_STAGE,5_3_shift_check,flow/eco_shift_check.tcl)

$(eval $(call compact_stamp,5_3_eco_repair,$(COMPACT_FLOW)/5_2_route.odb $(COMPACT_FLOW)/5_2_route.spef $(COMPACT_FLOW)/5_3_shift_misses.tsv flow/eco_repair.tcl $(COMPACT_ECO) $(COMPACT_COMMON) $(FLOW_SDC) $(COMPACT_CLOSURE)))
$(COMPACT_FLOW)/5_3_eco_changes.tcl: $(COMPACT_STAMPS)/5_3_eco_repair.md5
	$(call COMPACT_STAGE,5_3_eco_repair,flow/eco_repair.tcl)

# The repair's changes are routed by the ECO's route stage (flow/eco1_route.tcl), which drops the
# wires that run along a pin across a gcell line near the nets it routes, so that the router does
# not stop on such a pin (DRT-1231). The frozen flow's route and finish stages stopped so twice on
# the derivative (runs/compact.rst). A route that still stops leaves its database beside the
# output with the pin's net unrouted, and a new session routes that, up to three in all.
COMPACT_ROUTE = ROUTE_IN=$(2) ROUTE_CHANGES=$(3) ROUTE_OUT=$@ ROUTE_STAGE=$(1) $(call COMPACT_STAGE,$(1),flow/eco1_route.tcl)
COMPACT_ECO1 := flow/eco1_settings.tcl flow/compact/eco1_settings.tcl

# stage, database, change list
compact_route_tries = rm -f $@.stopped.odb; \
  $(call COMPACT_ROUTE,$(1),$(2),$(3)) || \
  { test -f $@.stopped.odb && $(call COMPACT_ROUTE,$(1)_again,$@.stopped.odb,) ; } || \
  { test -f $@.stopped.odb && $(call COMPACT_ROUTE,$(1)_third,$@.stopped.odb,) ; }

$(eval $(call compact_stamp,5_3_eco,$(COMPACT_FLOW)/5_2_route.odb $(COMPACT_FLOW)/5_3_eco_changes.tcl flow/eco1_route.tcl $(COMPACT_ECO1) $(COMPACT_COMMON) $(COMPACT_CLOSURE)))
$(COMPACT_FLOW)/5_3_eco.odb: $(COMPACT_STAMPS)/5_3_eco.md5
	$(call compact_route_tries,5_3_eco,$(COMPACT_FLOW)/5_2_route.odb,$(COMPACT_FLOW)/5_3_eco_changes.tcl)

# THRESHOLD REPAIR
# The route of the first repair's 1,157 nets moved setup at SS by up to 16 ps against the repair's
# estimate, on paths that the repair had not touched, and a second repair and route moved another
# path by 20 ps (runs/compact.rst). The last setup repair therefore changes no wire: the rerouted
# database is extracted, and flow/compact/vt_repair.tcl swaps cells on the paths that miss its
# margin to their SLVT twins of the same outline and pin shapes. A second session reads the
# swapped database with the same extraction and fails unless setup and hold are met.
$(eval $(call compact_stamp,5_4_extract,$(COMPACT_FLOW)/5_3_eco.odb flow/eco1_extract.tcl $(COMPACT_COMMON)))
$(COMPACT_FLOW)/5_3_eco.spef: $(COMPACT_STAMPS)/5_4_extract.md5
	EXTRACT_ODB=$(COMPACT_FLOW)/5_3_eco.odb EXTRACT_SPEF=$@ $(call COMPACT_STAGE,5_4_extract,flow/eco1_extract.tcl)

COMPACT_VT = VT_ODB=$(2) VT_SPEF=$(COMPACT_FLOW)/5_3_eco.spef $(call COMPACT_STAGE,$(1),flow/compact/vt_repair.tcl)
$(eval $(call compact_stamp,5_4_vt,$(COMPACT_FLOW)/5_3_eco.odb $(COMPACT_FLOW)/5_3_eco.spef flow/compact/vt_repair.tcl $(COMPACT_COMMON) $(FLOW_SDC) $(COMPACT_CLOSURE)))
$(COMPACT_FLOW)/5_4_eco_finish.odb: $(COMPACT_STAMPS)/5_4_vt.md5
	rm -f $@.new
	VT_OUT=$@.new VT_SWAPS=$(COMPACT_FLOW)/5_4_vt_swaps.txt $(call COMPACT_VT,5_4_vt,$(COMPACT_FLOW)/5_3_eco.odb)
	VT_CHECK=1 $(call COMPACT_VT,5_4_vt_check,$@.new)
	mv $@.new $@

$(eval $(call compact_stage,6_final,flow/final.tcl,5_4_eco_finish.odb,$(COMPACT_CLOSURE)))

# GDS
COMPACT_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/compact/config.mk \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)'
COMPACT_ORFS_RESULTS := $(COMPACT_BUILD)/orfs/results/asap7/skiver_dcu/base

$(COMPACT_FLOW)/6_final.gds: $(COMPACT_FLOW)/6_final.odb
	mkdir -p $(COMPACT_ORFS_RESULTS) $(subst results,logs,$(COMPACT_ORFS_RESULTS))
	cp $(COMPACT_FLOW)/6_final.def $(COMPACT_ORFS_RESULTS)/6_final.def
	$(COMPACT_ORFS) do-gds GDS_ALLOW_EMPTY='fakeram.*' ADDITIONAL_GDS='$(GDS_CELLS)'
	cp $(COMPACT_ORFS_RESULTS)/6_final.gds $@

compact: $(COMPACT_FLOW)/6_final.gds

# CHECKS
# The floorplan and scan check with the derivative's own targets, on the placed database, and the
# early sign-off run on it, as CI runs them
compact-floorplan-check: $(COMPACT_PLACED_ODB)
	CHECK_ODB=$(COMPACT_PLACED_ODB) LAYOUT_VARIANT=compact openroad -exit -no_init -threads $(NUM_CORES) flow/check_floorplan.tcl

# Each case spoils the placed database, and the check must fail on it by its own items.
compact-floorplan-check-cases: $(COMPACT_PLACED_ODB)
	@mkdir -p $(COMPACT_FLOW)/cases
	@for case in tests/cases/floorplan_compact/*.tcl; do \
	  log=$(COMPACT_FLOW)/cases/$$(basename $$case .tcl).log; \
	  CHECK_ODB=$(COMPACT_PLACED_ODB) CHECK_CASE=$$case LAYOUT_VARIANT=compact openroad -exit -no_init -threads $(NUM_CORES) flow/check_floorplan.tcl > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q '^FAIL ' $$log && grep -q ' [1-9][0-9]* failed$$' $$log; then \
	    echo "$$case: check fails as it must"; grep '^FAIL ' $$log | sed 's/^/  /'; \
	  else \
	    echo "$$case: check passed or crashed, see $$log"; exit 1; \
	  fi; \
	done

compact-early: $(COMPACT_PLACED_ODB) eco-src
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) --early $(COMPACT_PLACED_ODB) --out build/signoff/compact_early

# The static drop of a placed or routed stage, with each cell at its power in a sign-off run of
# release 1.2 (flow/compact/ir_estimate.tcl). Neither file is a prerequisite.
IR_STAGE ?= 4_4_shift_hold
IR_POWER ?= build/signoff/skiver_dcu_eco/power/instances.tsv
.PHONY: compact-ir-estimate
compact-ir-estimate:
	@test -f $(COMPACT_FLOW)/$(IR_STAGE).odb || { echo "no file $(COMPACT_FLOW)/$(IR_STAGE).odb"; exit 1; }
	@test -f $(IR_POWER) || { echo "no file $(IR_POWER), from signoff run $(ECO_CONFIG)"; exit 1; }
	IR_ODB=$(COMPACT_FLOW)/$(IR_STAGE).odb IR_POWER=$(IR_POWER) IR_OUT=$(COMPACT_BUILD)/ir_estimate/$(IR_STAGE) \
	  LAYOUT_VARIANT=compact openroad -exit -no_init -threads 2 flow/compact/ir_estimate.tcl

# FULL SIGN-OFF
# From the ECO's netlist to GDS, then the sign-off command and the project's own checks on the
# final database, each with a build folder of its own. The target fails at the end if any failed.
.PHONY: signoff-compact compact-signoff-run compact-final-check compact-scan-flush compact-four-state compact-clock-check

signoff-compact: compact
	$(MAKE) -k -j 6 compact-signoff-run compact-final-check compact-scan-flush compact-four-state compact-clock-check

compact-signoff-run: eco-src
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

compact-final-check:
	CHECK_ODB=$(COMPACT_ODB) LAYOUT_VARIANT=compact openroad -exit -no_init -threads $(NUM_CORES) flow/check_floorplan.tcl

compact-scan-flush:
	tb/netlist_sim.sh scan-flush $(COMPACT_ODB) $(COMPACT_BUILD)/dft/scan_flush

compact-four-state:
	tb/netlist_sim.sh four-state $(COMPACT_ODB) $(COMPACT_BUILD)/dft/four_state

compact-clock-check:
	$(MAKE) --no-print-directory -j 6 clock-check CLOCK_ODB=$(COMPACT_ODB) CLOCK_BUILD=$(COMPACT_BUILD)/clock_check

# PICTURES
# The placed derivative with its cells colored by unit, and its routed layout, for runs/. The
# databases are no prerequisites.
.PHONY: compact-unit-picture compact-routed-picture
compact-unit-picture:
	@test -f $(COMPACT_PLACED_ODB) || { echo "no file $(COMPACT_PLACED_ODB)"; exit 1; }
	@mkdir -p $(COMPACT_BUILD)/pictures
	PICTURE_ODB=$(COMPACT_PLACED_ODB) PICTURE_BOXES=$(COMPACT_BUILD)/pictures/unit_boxes.txt openroad -exit -no_init -threads 1 flow/picture_boxes.tcl
	$(PYTHON_EXE) flow/picture.py $(COMPACT_BUILD)/pictures/unit_boxes.txt runs/compact_placed_units.png \
	  --units $(COMPACT_BUILD)/pictures/unit_centroids.tsv --source compact/$(notdir $(COMPACT_PLACED_ODB)) --target "make compact-unit-picture"
	@grep -v "^#" $(COMPACT_BUILD)/pictures/unit_centroids.tsv | column -t

compact-routed-picture:
	@test -f $(COMPACT_FLOW)/6_final.gds || { echo "no file $(COMPACT_FLOW)/6_final.gds"; exit 1; }
	$(MAKE) --no-print-directory routed-picture ROUTED_GDS=$(COMPACT_FLOW)/6_final.gds \
	  ROUTED_PICTURE=runs/compact_routed.png ROUTED_PICTURE_SMALL=runs/compact_routed_small.png
