# ECO 1
# The frozen design's sources, flow and database stay as they are, so that the targets above
# still rebuild it. The ECO's RTL and testbench are a copy of the frozen ones with the patches
# of eco/ applied, and its stages start from the frozen design's final database.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_STAMPS := $(ECO_FLOW)/stamps
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_CONFIG := signoff/skiver_dcu_eco.toml
ECO_PREFIX := eco1_
ECO_RTL := $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.sv)))
ECO_TB := $(addprefix $(ECO_SRC)/,$(sort $(wildcard tb/*.sv)))

.PHONY: eco-src eco-synth

# The speed grade's make reads these stamps too, so each make writes a file of its own first.
define eco_stamp
$(ECO_STAMPS)/$(1).md5: $(2) FORCE_FLOW_STAMP
	@mkdir -p $$(@D) $(ECO_FLOW)/logs
	@new=$$@.$$$$$$$$.new; md5sum $(2) > $$$$new && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# PATCHED SOURCES
# A hunk that does not apply exactly stops the copy.
$(eval $(call eco_stamp,src,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCHES)))
$(ECO_SRC)/patched: $(ECO_STAMPS)/src.md5
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || exit 1; done
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	touch $@

$(ECO_RTL) $(ECO_TB): $(ECO_SRC)/patched

eco-src: $(ECO_SRC)/patched

# SYNTHESIS
# The same settings as the frozen design's synthesis, on the patched copy.
ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/eco_config.mk \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)'
ECO_ORFS_RESULTS := $(ECO_BUILD)/orfs/results/asap7/skiver_dcu/base

$(eval $(call eco_stamp,synth,$(ECO_RTL) flow/config.mk flow/eco_config.mk flow/synth_canonicalize.tcl flow/synth_keep_d.v $(FLOW_STAMPS)/synth_command.txt $(FLOW_SDC)))
$(ECO_FLOW)/1_synth.v: $(ECO_STAMPS)/synth.md5
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@

eco-synth: $(ECO_FLOW)/1_synth.v

# STAGES
# Each stage is an openroad session of its own, since extraction rewrites the wires in memory
# and a second detailed route in one session keeps the markers of the first.
# The stages run at a thread count of their own, since the detailed router's result follows it:
# the ECO's record was made at 10, whatever NUM_CORES the frozen design's stages take.
ECO_COMMON := flow/settings.tcl flow/procs.tcl flow/closure.tcl flow/eco1_settings.tcl
ECO_CORES ?= 10
ECO_STAGE = /usr/bin/time -f '$(1): %e s, %M kB' openroad -exit -no_init -threads $(ECO_CORES) \
  -log $(ECO_FLOW)/logs/$(1).log flow/$(2).tcl

.PHONY: eco eco-layout

# stage, database, change list. A route that stopped on a pin without access point left its
# database beside the output, and one more session routes that.
ECO_ROUTE = rm -f $@.stopped.odb; \
  ROUTE_IN=$(2) ROUTE_CHANGES=$(3) ROUTE_OUT=$@ ROUTE_STAGE=$(1) $(call ECO_STAGE,$(1),eco1_route) || \
  { test -f $@.stopped.odb && ROUTE_IN=$@.stopped.odb ROUTE_CHANGES= ROUTE_OUT=$@ ROUTE_STAGE=$(1)_again \
    $(call ECO_STAGE,$(1)_again,eco1_route); }

$(eval $(call eco_stamp,7_0_extract,$(FLOW_BUILD)/6_final.odb flow/eco1_extract.tcl $(FLOW_COMMON)))
$(ECO_FLOW)/6_final.spef: $(ECO_STAMPS)/7_0_extract.md5
	EXTRACT_ODB=$(FLOW_BUILD)/6_final.odb EXTRACT_SPEF=$@ $(call ECO_STAGE,7_0_extract,eco1_extract)

$(eval $(call eco_stamp,7_0_cone,$(ECO_FLOW)/1_synth.v flow/eco1_cone.tcl $(ECO_COMMON)))
$(ECO_FLOW)/7_0_cone.tcl: $(ECO_STAMPS)/7_0_cone.md5
	$(call ECO_STAGE,7_0_cone,eco1_cone)

$(eval $(call eco_stamp,7_1_netlist,$(FLOW_BUILD)/6_final.odb $(ECO_FLOW)/6_final.spef $(ECO_FLOW)/7_0_cone.tcl flow/eco1_netlist.tcl $(ECO_COMMON) $(FLOW_SDC)))
$(ECO_FLOW)/7_1_netlist.odb: $(ECO_STAMPS)/7_1_netlist.md5
	@mkdir -p $(ECO_FLOW)/reports
	$(call ECO_STAGE,7_1_netlist,eco1_netlist)

# A first repair before routing, on the frozen design's extracted wires, where the new nets have
# no wires yet. It catches the hold of the registers that the clock change delays, so that the
# repair after routing seldom needs a second route.
$(eval $(call eco_stamp,7_1_repair,$(ECO_FLOW)/7_1_netlist.odb $(ECO_FLOW)/6_final.spef flow/eco1_repair.tcl flow/eco_settings.tcl $(ECO_COMMON) $(FLOW_SDC)))
$(ECO_FLOW)/7_1_repair.tcl: $(ECO_STAMPS)/7_1_repair.md5
	REPAIR_ODB=$(ECO_FLOW)/7_1_netlist.odb REPAIR_SPEF=$(ECO_FLOW)/6_final.spef REPAIR_CHANGES=$@ REPAIR_STAGE=7_1_repair \
	  $(call ECO_STAGE,7_1_repair,eco1_repair)

$(eval $(call eco_stamp,7_2_route,$(ECO_FLOW)/7_1_netlist.odb $(ECO_FLOW)/7_1_repair.tcl flow/eco1_route.tcl $(ECO_COMMON)))
$(ECO_FLOW)/7_2_route.odb: $(ECO_STAMPS)/7_2_route.md5
	$(call ECO_ROUTE,7_2_route,$(ECO_FLOW)/7_1_netlist.odb,$(ECO_FLOW)/7_1_repair.tcl)

$(eval $(call eco_stamp,7_2_extract,$(ECO_FLOW)/7_2_route.odb flow/eco1_extract.tcl $(FLOW_COMMON)))
$(ECO_FLOW)/7_2_route.spef: $(ECO_STAMPS)/7_2_extract.md5
	EXTRACT_ODB=$(ECO_FLOW)/7_2_route.odb EXTRACT_SPEF=$@ $(call ECO_STAGE,7_2_extract,eco1_extract)

$(eval $(call eco_stamp,7_3_repair,$(ECO_FLOW)/7_2_route.odb $(ECO_FLOW)/7_2_route.spef flow/eco1_repair.tcl flow/eco_settings.tcl $(ECO_COMMON) $(FLOW_SDC)))
$(ECO_FLOW)/7_3_changes.tcl: $(ECO_STAMPS)/7_3_repair.md5
	REPAIR_ODB=$(ECO_FLOW)/7_2_route.odb REPAIR_SPEF=$(ECO_FLOW)/7_2_route.spef REPAIR_CHANGES=$@ REPAIR_STAGE=7_3_repair \
	  $(call ECO_STAGE,7_3_repair,eco1_repair)

$(eval $(call eco_stamp,7_4_route,$(ECO_FLOW)/7_2_route.odb $(ECO_FLOW)/7_3_changes.tcl flow/eco1_route.tcl $(ECO_COMMON)))
# With no change from the repair, the routed database goes on as it is.
$(ECO_FLOW)/7_4_route.odb: $(ECO_STAMPS)/7_4_route.md5
	if [ -s $(ECO_FLOW)/7_3_changes.tcl ]; then \
	  $(call ECO_ROUTE,7_4_route,$(ECO_FLOW)/7_2_route.odb,$(ECO_FLOW)/7_3_changes.tcl); \
	else \
	  cp $(ECO_FLOW)/7_2_route.odb $@; \
	fi

$(eval $(call eco_stamp,7_final,$(ECO_FLOW)/7_4_route.odb flow/eco1_final.tcl $(ECO_COMMON)))
$(ECO_FLOW)/7_final.odb: $(ECO_STAMPS)/7_final.md5
	$(call ECO_STAGE,7_final,eco1_final)

# GDS
# The frozen design's stream-out, in the ECO's own platform folder
$(ECO_FLOW)/7_final.gds: $(ECO_FLOW)/7_final.odb
	mkdir -p $(ECO_ORFS_RESULTS) $(subst results,logs,$(ECO_ORFS_RESULTS))
	cp $(ECO_FLOW)/7_final.def $(ECO_ORFS_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds GDS_ALLOW_EMPTY='fakeram.*' ADDITIONAL_GDS='$(GDS_CELLS)'
	cp $(ECO_ORFS_RESULTS)/6_final.gds $@

eco-layout: $(ECO_FLOW)/7_final.gds
eco: eco-layout

# SIGN-OFF
# The ECO's configuration and the project's own checks, on the ECO's final database, each with a
# build folder of its own
ECO_ODB := $(ECO_FLOW)/7_final.odb
.PHONY: eco-signoff eco-signoff-run eco-final-check eco-scan-flush eco-four-state eco-clock-check eco-bench

eco-signoff: eco-layout
	$(MAKE) -k -j 6 eco-signoff-run eco-final-check eco-scan-flush eco-four-state eco-clock-check

eco-signoff-run: eco-src
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

eco-final-check:
	CHECK_ODB=$(ECO_ODB) openroad -exit -no_init -threads $(NUM_CORES) flow/check_floorplan.tcl

eco-scan-flush:
	tb/netlist_sim.sh scan-flush $(ECO_ODB) $(ECO_BUILD)/dft/scan_flush

eco-four-state:
	tb/netlist_sim.sh four-state $(ECO_ODB) $(ECO_BUILD)/dft/four_state

eco-clock-check:
	$(MAKE) --no-print-directory -j 6 clock-check CLOCK_ODB=$(ECO_ODB) CLOCK_BUILD=$(ECO_BUILD)/clock_check

# The ECO's testbench on its patched RTL, as CI runs it beside the frozen design's
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench

# FROZEN COMPARISON
# The changes that the ECO's sign-off configuration allows, written from the netlist stage's
# record: its own cells, the re-clocked collar registers and the removed gates of the old logic.
# Register names are written as the comparison prints them, without the escapes of the database,
# and each list is sorted, since the stage's order follows the database's.
# The record is no prerequisite, so the target never starts a stage.
ECO_EXCEPT := signoff/skiver_dcu_eco_except.toml
.PHONY: eco-except

eco-except:
	@test -f $(ECO_FLOW)/7_1_changes.txt || { echo "no $(ECO_FLOW)/7_1_changes.txt, run make eco first"; exit 1; }
	@{ echo "# Written by make eco-except from $(ECO_FLOW)/7_1_changes.txt"; \
	  echo "[frozen]"; \
	  echo "except = ["; \
	  echo '  "$(ECO_PREFIX)*",'; \
	  awk '$$1 == "reclocked" { gsub(/\\/, "", $$2); printf "  \x27%s\x27,\n", $$2 }' $(ECO_FLOW)/7_1_changes.txt | LC_ALL=C sort; \
	  awk '$$1 == "removed" { printf "  \x27%s\x27,\n", $$2 }' $(ECO_FLOW)/7_1_changes.txt | LC_ALL=C sort; \
	  echo "]"; } > $(ECO_EXCEPT)
	@echo "$(ECO_EXCEPT): $$(grep -c "^  [\"']" $(ECO_EXCEPT)) names"

# The ECO's counters test on the frozen RTL, where the counters wrap. The bench must fail there by
# its own verdict, and the target fails if it passes or stops before its verdict.
ECO_FROZEN_RTL := $(ECO_BUILD)/frozen_rtl
.PHONY: eco-counters-frozen-rtl

eco-counters-frozen-rtl: eco-src
	@mkdir -p $(ECO_FROZEN_RTL)
	$(PYTHON) -c "import json; d = json.load(open('eco/design.json')); \
	  d['files'] = [f.replace('$(ECO_SRC)/', '') for f in d['files']]; d['bench']['plusargs'] = ['+test=counters']; \
	  json.dump(d, open('$(ECO_FROZEN_RTL)/design.json', 'w'), indent=2)"
	sed -e 's|^design = .*|name = "skiver_dcu_frozen_rtl"\ndesign = "$(ECO_FROZEN_RTL)/design.json"|' $(ECO_CONFIG) > $(ECO_FROZEN_RTL)/config.toml
	@if signoff run $(ECO_FROZEN_RTL)/config.toml --only design,bench --out build/signoff/eco_frozen_rtl > $(ECO_FROZEN_RTL)/signoff.log 2>&1; then \
	  echo "the counters test passed on the frozen RTL, see $(ECO_FROZEN_RTL)/signoff.log"; exit 1; \
	elif grep -q 'BENCH FAIL counters' build/signoff/eco_frozen_rtl/bench/run.test=counters.log 2>/dev/null; then \
	  echo "the counters test fails on the frozen RTL as it must:"; grep -E '^(ERROR|BENCH)' build/signoff/eco_frozen_rtl/bench/run.test=counters.log | sed 's/^/  /'; \
	else \
	  echo "the counters test stopped before its verdict, see $(ECO_FROZEN_RTL)/signoff.log"; exit 1; \
	fi

# VIEWS
# The hand-off views of the ECO's final database, in a folder of their own, and its pin order,
# which must equal the frozen design's doc/pin_order.csv line for line below the header.
ECO_VIEWS := $(ECO_BUILD)/views
PIN_ORDER_EXPECTED ?= doc/pin_order.csv
.PHONY: eco-views eco-pin-order-check eco-pin-order-cases

eco-views:
	$(MAKE) --no-print-directory -j$(VIEWS_JOBS) views-files VIEWS_ODB=$(ECO_ODB) VIEWS_GDS=$(ECO_FLOW)/7_final.gds VIEWS_BUILD=$(ECO_VIEWS)
	VIEWS_LIBERTY=$(ECO_VIEWS)/liberty flow/views/check.sh $(ECO_VIEWS)
	$(MAKE) --no-print-directory eco-pin-order-check

eco-pin-order-check:
	@test -f $(ECO_ODB) || { echo "no file $(ECO_ODB)"; exit 1; }
	@mkdir -p $(ECO_BUILD)
	VIEWS_ODB=$(ECO_ODB) PIN_ORDER=$(ECO_BUILD)/pin_order.csv openroad -exit -no_init -no_splash -threads 1 flow/views/pin_order.tcl
	@if diff <(grep -v '^#' $(PIN_ORDER_EXPECTED)) <(grep -v '^#' $(ECO_BUILD)/pin_order.csv) > $(ECO_BUILD)/pin_order.diff; then \
	  echo "PASS pin order of $(ECO_ODB) equals $(PIN_ORDER_EXPECTED), $$(grep -vc '^#' $(PIN_ORDER_EXPECTED)) lines"; \
	else \
	  echo "FAIL pin order of $(ECO_ODB) differs from $(PIN_ORDER_EXPECTED), see $(ECO_BUILD)/pin_order.diff"; exit 1; \
	fi

# Each case is a spoiled copy of the expected pin order, and the check must fail on it.
eco-pin-order-cases:
	@for case in tests/cases/pin_order/*.csv; do \
	  if $(MAKE) --no-print-directory eco-pin-order-check PIN_ORDER_EXPECTED=$$case > $(ECO_BUILD)/pin_order_case.log 2>&1; then \
	    echo "$$case: check passed, see $(ECO_BUILD)/pin_order_case.log"; exit 1; \
	  elif grep -q '^FAIL pin order' $(ECO_BUILD)/pin_order_case.log; then \
	    echo "$$case: check fails as it must"; \
	  else \
	    echo "$$case: check stopped before its verdict, see $(ECO_BUILD)/pin_order_case.log"; exit 1; \
	  fi; \
	done

# The setup and hold of the paths that the re-clocked collar registers launch and capture, on the
# ECO's final database and then on the frozen one, at SS and FF
.PHONY: eco-collar-paths
eco-collar-paths:
	@for corner in slow fast; do \
	  for side in eco frozen; do \
	    if [ $$side = eco ]; then odb=$(ECO_ODB); spef=$(ECO_FLOW)/7_final.spef; else odb=$(FLOW_BUILD)/6_final.odb; spef=$(ECO_FLOW)/6_final.spef; fi; \
	    test -f $$spef || EXTRACT_ODB=$$odb EXTRACT_SPEF=$$spef openroad -exit -no_init -threads $(NUM_CORES) flow/eco1_extract.tcl > $(ECO_FLOW)/logs/extract_$$side.log 2>&1 || exit 1; \
	    PATHS_CORNER=$$corner PATHS_ODB=$$odb PATHS_SPEF=$$spef openroad -exit -no_init -threads $(NUM_CORES) flow/eco1_collar_paths.tcl 2>&1 \
	      | grep -E '^(slow|fast) |Error' | sed "s/^/$$side /"; \
	  done; \
	done

# CELL CHANGES
# The cells that the ECO added, removed and resized against the frozen design's final database,
# sorted, and their comparison with the list taken from the release 1.2 build. The databases are
# no prerequisites.
ECO_CELL_CHANGES := $(ECO_BUILD)/cell_changes.txt
ECO_CELL_CHANGES_EXPECTED ?= eco/cell_changes_release_1_2.txt
ECO_CELL_CHANGES_CASES := $(wildcard tests/cases/eco_cell_changes/*.txt)
.PHONY: eco-cell-changes eco-cell-changes-expected eco-cell-changes-check eco-cell-changes-cases

eco-cell-changes:
	@test -f $(FLOW_BUILD)/6_final.odb || { echo "no file $(FLOW_BUILD)/6_final.odb"; exit 1; }
	@test -f $(ECO_ODB) || { echo "no file $(ECO_ODB)"; exit 1; }
	@mkdir -p $(ECO_BUILD)
	CELL_ODB=$(FLOW_BUILD)/6_final.odb CELL_LIST=$(ECO_BUILD)/cells_frozen.txt openroad -exit -no_init -threads 1 flow/cell_list.tcl
	CELL_ODB=$(ECO_ODB) CELL_LIST=$(ECO_BUILD)/cells_eco.txt openroad -exit -no_init -threads 1 flow/cell_list.tcl
	LC_ALL=C join -a 1 -a 2 -e - -o 0,1.2,2.2 <(LC_ALL=C sort $(ECO_BUILD)/cells_frozen.txt) <(LC_ALL=C sort $(ECO_BUILD)/cells_eco.txt) \
	  | awk '$$2 == "-" { print "added", $$1, $$3; next } $$3 == "-" { print "removed", $$1, $$2; next } \
	    $$2 != $$3 { print "resized", $$1, $$2, $$3 }' | LC_ALL=C sort > $(ECO_CELL_CHANGES)
	@echo "$$(grep -c '^added' $(ECO_CELL_CHANGES)) added, $$(grep -c '^removed' $(ECO_CELL_CHANGES)) removed, $$(grep -c '^resized' $(ECO_CELL_CHANGES)) resized, in $(ECO_CELL_CHANGES)"

# Writes the expected list from the cell changes of a build, with its source in the first line.
eco-cell-changes-expected:
	@test -s $(ECO_CELL_CHANGES) || { echo "no file $(ECO_CELL_CHANGES); make eco-cell-changes first"; exit 1; }
	{ echo "# Written by make eco-cell-changes-expected from the cell changes of $(CELL_CHANGES_SOURCE)"; cat $(ECO_CELL_CHANGES); } > $(ECO_CELL_CHANGES_EXPECTED)

eco-cell-changes-check:
	@test -f $(ECO_CELL_CHANGES_EXPECTED) || { echo "FAIL eco cell changes: no file $(ECO_CELL_CHANGES_EXPECTED)"; exit 1; }
	@test -s $(ECO_CELL_CHANGES) || { echo "FAIL eco cell changes: no file $(ECO_CELL_CHANGES); make eco-cell-changes first"; exit 1; }
	@if diff <(grep -v '^#' $(ECO_CELL_CHANGES_EXPECTED)) $(ECO_CELL_CHANGES) > $(ECO_BUILD)/cell_changes.diff; then \
	  echo "PASS eco cell changes equal $(ECO_CELL_CHANGES_EXPECTED), $$(grep -vc '^#' $(ECO_CELL_CHANGES_EXPECTED)) lines"; \
	else \
	  echo "FAIL eco cell changes differ from $(ECO_CELL_CHANGES_EXPECTED): $$(grep -c '^<' $(ECO_BUILD)/cell_changes.diff) lines only there, $$(grep -c '^>' $(ECO_BUILD)/cell_changes.diff) only in $(ECO_CELL_CHANGES), see $(ECO_BUILD)/cell_changes.diff"; \
	  exit 1; \
	fi

# Each case is a spoiled copy of the expected list, and the check must fail on it by its verdict.
eco-cell-changes-cases:
	@test -n "$(ECO_CELL_CHANGES_CASES)" || { echo "no cases in tests/cases/eco_cell_changes"; exit 1; }
	@for case in $(ECO_CELL_CHANGES_CASES); do \
	  if $(MAKE) --no-print-directory eco-cell-changes-check ECO_CELL_CHANGES_EXPECTED=$$case > $(ECO_BUILD)/cell_changes_case.log 2>&1; then \
	    echo "$$case: check passed, see $(ECO_BUILD)/cell_changes_case.log"; exit 1; \
	  elif grep -q '^FAIL eco cell changes differ' $(ECO_BUILD)/cell_changes_case.log; then \
	    echo "$$case: check fails as it must"; sed 's/^/  /' $(ECO_BUILD)/cell_changes_case.log | grep FAIL; \
	  else \
	    echo "$$case: check stopped before its verdict, see $(ECO_BUILD)/cell_changes_case.log"; exit 1; \
	  fi; \
	done
