# ECO 2
# Release 1.2 takes the repair of the BIST entry (eco/repair/) as a second ECO on the final
# database of ECO 1. Its RTL and constraints are the repaired copy of make repair-src, and its
# stages are ECO 1's scripts, read with the settings of flow/eco2/ (LAYOUT_VARIANT=eco2): the fan-in
# cones of the changed registers, no clock change, and the repaired functional constraints in the
# repair. ECO 1's database is a prerequisite like any other, so a clean build makes releases 1.1
# and ECO 1 first.
ECO2_BUILD := build/eco2
ECO2_FLOW := $(ECO2_BUILD)/flow
ECO2_STAMPS := $(ECO2_FLOW)/stamps
ECO2_CONFIG := signoff/skiver_dcu_eco2.toml
ECO2_BASE := $(ECO_FLOW)/7_final.odb
ECO2_ENV := LAYOUT_VARIANT=eco2
ECO2_RTL := $(addprefix $(REPAIR_SRC)/,$(sort $(wildcard rtl/*.sv)))

define eco2_stamp
$(ECO2_STAMPS)/$(1).md5: $(2) FORCE_FLOW_STAMP
	@mkdir -p $$(@D) $(ECO2_FLOW)/logs $(ECO2_FLOW)/reports
	@new=$$@.$$$$$$$$.new; md5sum $(2) > $$$$new && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# SYNTHESIS
# The frozen design's settings, on the repaired copy
ECO2_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/eco2_config.mk \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)'
ECO2_ORFS_RESULTS := $(ECO2_BUILD)/orfs/results/asap7/skiver_dcu/base
.PHONY: eco2-synth eco2 eco2-layout

$(eval $(call eco2_stamp,synth,$(ECO2_RTL) flow/config.mk flow/eco2_config.mk flow/synth_canonicalize.tcl flow/synth_keep_d.v $(FLOW_STAMPS)/synth_command.txt $(FLOW_SDC)))
$(ECO2_FLOW)/1_synth.v: $(ECO2_STAMPS)/synth.md5
	$(ECO2_ORFS) clean_synth
	$(ECO2_ORFS) synth
	cp $(ECO2_ORFS_RESULTS)/1_2_yosys.v $@

eco2-synth: $(ECO2_FLOW)/1_synth.v

# STAGES
# ECO 1's stages and scripts, in ECO 2's folder, at ECO 1's thread count (ECO_CORES)
ECO2_COMMON := $(ECO_COMMON) flow/eco2/settings.tcl flow/eco2/closure.tcl flow/eco2/eco1_settings.tcl
ECO2_REPAIR := flow/eco1_repair.tcl flow/eco_settings.tcl flow/eco2/eco_settings.tcl $(ECO2_COMMON) $(REPAIR_SDC)
ECO2_STAGE = $(ECO2_ENV) /usr/bin/time -f 'eco2 $(1): %e s, %M kB' openroad -exit -no_init -threads $(ECO_CORES) \
  -log $(ECO2_FLOW)/logs/$(1).log flow/$(2).tcl
ECO2_ROUTE = rm -f $@.stopped.odb; \
  ROUTE_IN=$(2) ROUTE_CHANGES=$(3) ROUTE_OUT=$@ ROUTE_STAGE=$(1) $(call ECO2_STAGE,$(1),eco1_route) || \
  { test -f $@.stopped.odb && ROUTE_IN=$@.stopped.odb ROUTE_CHANGES= ROUTE_OUT=$@ ROUTE_STAGE=$(1)_again \
    $(call ECO2_STAGE,$(1)_again,eco1_route); }

$(eval $(call eco2_stamp,7_0_extract,$(ECO2_BASE) flow/eco1_extract.tcl $(FLOW_COMMON) flow/eco2/settings.tcl))
$(ECO2_FLOW)/6_final.spef: $(ECO2_STAMPS)/7_0_extract.md5
	EXTRACT_ODB=$(ECO2_BASE) EXTRACT_SPEF=$@ $(call ECO2_STAGE,7_0_extract,eco1_extract)

$(eval $(call eco2_stamp,7_0_cone,$(ECO2_FLOW)/1_synth.v flow/eco1_cone.tcl $(ECO2_COMMON)))
$(ECO2_FLOW)/7_0_cone.tcl: $(ECO2_STAMPS)/7_0_cone.md5
	$(call ECO2_STAGE,7_0_cone,eco1_cone)

$(eval $(call eco2_stamp,7_1_netlist,$(ECO2_BASE) $(ECO2_FLOW)/6_final.spef $(ECO2_FLOW)/7_0_cone.tcl flow/eco1_netlist.tcl $(ECO2_COMMON) $(REPAIR_SDC)))
$(ECO2_FLOW)/7_1_netlist.odb: $(ECO2_STAMPS)/7_1_netlist.md5
	$(call ECO2_STAGE,7_1_netlist,eco1_netlist)

$(eval $(call eco2_stamp,7_1_repair,$(ECO2_FLOW)/7_1_netlist.odb $(ECO2_FLOW)/6_final.spef $(ECO2_REPAIR)))
$(ECO2_FLOW)/7_1_repair.tcl: $(ECO2_STAMPS)/7_1_repair.md5
	REPAIR_ODB=$(ECO2_FLOW)/7_1_netlist.odb REPAIR_SPEF=$(ECO2_FLOW)/6_final.spef REPAIR_CHANGES=$@ REPAIR_STAGE=7_1_repair \
	  $(call ECO2_STAGE,7_1_repair,eco1_repair)

$(eval $(call eco2_stamp,7_2_route,$(ECO2_FLOW)/7_1_netlist.odb $(ECO2_FLOW)/7_1_repair.tcl flow/eco1_route.tcl $(ECO2_COMMON)))
$(ECO2_FLOW)/7_2_route.odb: $(ECO2_STAMPS)/7_2_route.md5
	$(call ECO2_ROUTE,7_2_route,$(ECO2_FLOW)/7_1_netlist.odb,$(ECO2_FLOW)/7_1_repair.tcl)

$(eval $(call eco2_stamp,7_2_extract,$(ECO2_FLOW)/7_2_route.odb flow/eco1_extract.tcl $(FLOW_COMMON) flow/eco2/settings.tcl))
$(ECO2_FLOW)/7_2_route.spef: $(ECO2_STAMPS)/7_2_extract.md5
	EXTRACT_ODB=$(ECO2_FLOW)/7_2_route.odb EXTRACT_SPEF=$@ $(call ECO2_STAGE,7_2_extract,eco1_extract)

$(eval $(call eco2_stamp,7_3_repair,$(ECO2_FLOW)/7_2_route.odb $(ECO2_FLOW)/7_2_route.spef $(ECO2_REPAIR)))
$(ECO2_FLOW)/7_3_changes.tcl: $(ECO2_STAMPS)/7_3_repair.md5
	REPAIR_ODB=$(ECO2_FLOW)/7_2_route.odb REPAIR_SPEF=$(ECO2_FLOW)/7_2_route.spef REPAIR_CHANGES=$@ REPAIR_STAGE=7_3_repair \
	  $(call ECO2_STAGE,7_3_repair,eco1_repair)

# With no change from the repair, the routed database goes on as it is.
$(eval $(call eco2_stamp,7_4_route,$(ECO2_FLOW)/7_2_route.odb $(ECO2_FLOW)/7_3_changes.tcl flow/eco1_route.tcl $(ECO2_COMMON)))
$(ECO2_FLOW)/7_4_route.odb: $(ECO2_STAMPS)/7_4_route.md5
	if [ -s $(ECO2_FLOW)/7_3_changes.tcl ]; then \
	  $(call ECO2_ROUTE,7_4_route,$(ECO2_FLOW)/7_2_route.odb,$(ECO2_FLOW)/7_3_changes.tcl); \
	else \
	  cp $(ECO2_FLOW)/7_2_route.odb $@; \
	fi

$(eval $(call eco2_stamp,7_final,$(ECO2_FLOW)/7_4_route.odb flow/eco1_final.tcl $(ECO2_COMMON)))
$(ECO2_FLOW)/7_final.odb: $(ECO2_STAMPS)/7_final.md5
	$(call ECO2_STAGE,7_final,eco1_final)

# GDS
# The frozen design's stream-out, in ECO 2's own platform folder
$(ECO2_FLOW)/7_final.gds: $(ECO2_FLOW)/7_final.odb
	mkdir -p $(ECO2_ORFS_RESULTS) $(subst results,logs,$(ECO2_ORFS_RESULTS))
	cp $(ECO2_FLOW)/7_final.def $(ECO2_ORFS_RESULTS)/6_final.def
	$(ECO2_ORFS) do-gds GDS_ALLOW_EMPTY='fakeram.*' ADDITIONAL_GDS='$(GDS_CELLS)'
	cp $(ECO2_ORFS_RESULTS)/6_final.gds $@

eco2-layout: $(ECO2_FLOW)/7_final.gds
eco2: eco2-layout

# SIGN-OFF
# ECO 2's configuration and the project's own checks on its final database, each with a build
# folder of its own. The clock check and the floorplan check read the repaired constraints.
ECO2_ODB := $(ECO2_FLOW)/7_final.odb
.PHONY: eco2-signoff eco2-signoff-run eco2-final-check eco2-scan-flush eco2-four-state eco2-clock-check eco2-bench

eco2-signoff: eco2-layout
	$(MAKE) -k -j 6 eco2-signoff-run eco2-final-check eco2-scan-flush eco2-four-state eco2-clock-check

eco2-signoff-run: repair-src
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

eco2-final-check:
	$(ECO2_ENV) CHECK_ODB=$(ECO2_ODB) openroad -exit -no_init -threads $(NUM_CORES) flow/check_floorplan.tcl

eco2-scan-flush:
	tb/netlist_sim.sh scan-flush $(ECO2_ODB) $(ECO2_BUILD)/dft/scan_flush

eco2-four-state:
	tb/netlist_sim.sh four-state $(ECO2_ODB) $(ECO2_BUILD)/dft/four_state

eco2-clock-check:
	$(ECO2_ENV) $(MAKE) --no-print-directory -j 6 clock-check CLOCK_ODB=$(ECO2_ODB) CLOCK_BUILD=$(ECO2_BUILD)/clock_check

# The bench of the repaired RTL at release 1.2's period
eco2-bench: repair-src
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/eco2_bench

# FROZEN COMPARISON
# The changes that ECO 2's configuration allows against ECO 1's database, written from the netlist
# stage's record: the removed gates of the old logic, sorted. ECO 2 adds no clock cell, and an added
# cell changes nothing that the comparison keeps, so its own cells need no entry.
ECO2_EXCEPT := signoff/skiver_dcu_eco2_except.toml
.PHONY: eco2-except

eco2-except:
	@test -f $(ECO2_FLOW)/7_1_changes.txt || { echo "no $(ECO2_FLOW)/7_1_changes.txt, run make eco2 first"; exit 1; }
	@{ echo "# Written by make eco2-except from $(ECO2_FLOW)/7_1_changes.txt"; \
	  echo "[frozen]"; \
	  echo "except = ["; \
	  awk '$$1 == "removed" { printf "  \x27%s\x27,\n", $$2 }' $(ECO2_FLOW)/7_1_changes.txt | LC_ALL=C sort; \
	  echo "]"; } > $(ECO2_EXCEPT)
	@echo "$(ECO2_EXCEPT): $$(grep -c "^  [\"']" $(ECO2_EXCEPT)) names"

# VIEWS
# The hand-off views of ECO 2's final database with the repaired constraints, in a folder of their
# own, and its pin order, which must equal doc/pin_order.csv line for line below the header.
ECO2_VIEWS := $(ECO2_BUILD)/views
.PHONY: eco2-views eco2-pin-order-check

eco2-views: repair-src
	@test -f $(ECO2_ODB) || { echo "no file $(ECO2_ODB)"; exit 1; }
	$(ECO2_ENV) $(MAKE) --no-print-directory -j$(VIEWS_JOBS) views-files VIEWS_ODB=$(ECO2_ODB) VIEWS_GDS=$(ECO2_FLOW)/7_final.gds \
	  VIEWS_BUILD=$(ECO2_VIEWS) VIEWS_CONSTRAINTS=$(REPAIR_CONSTRAINTS)
	$(ECO2_ENV) VIEWS_LIBERTY=$(ECO2_VIEWS)/liberty flow/views/check.sh $(ECO2_VIEWS)
	$(MAKE) --no-print-directory eco2-pin-order-check

eco2-pin-order-check:
	$(MAKE) --no-print-directory eco-pin-order-check ECO_ODB=$(ECO2_ODB) ECO_BUILD=$(ECO2_BUILD)

