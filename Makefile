# Skiver-DCU build, check and hand-off targets
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
CONFIG := signoff/skiver_dcu.toml
SIGNOFF_CORES ?= 6

.PHONY: all ci model-test cases cases-check bench function picture routed-picture early final final-check signoff clean

all: place

# FUNCTION
model-test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	$(PYTHON) model/gen_cases.py --check tests/cases

bench:
	signoff run $(CONFIG) --only lock,design,bench

function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants

# LAYOUT
include flow/flow.mk
include flow/clock.mk
include flow/views.mk
include flow/eco.mk
include flow/repair.mk
include flow/eco2.mk
include flow/compact.mk
include flow/compact_views.mk

# SPEED GRADE
# The grade's targets are in flow/fast.mk, which the builds of the other releases never read.
FAST_MAKE = $(MAKE) --no-print-directory -f flow/fast.mk
.PHONY: fast signoff-fast views-fast
fast signoff-fast views-fast:
	$(FAST_MAKE) $@

fast-%:
	$(FAST_MAKE) $@

repair-%:
	$(FAST_MAKE) $@

# The layout picture of runs/ from a placed database
picture: $(PLACED_ODB)
	PICTURE_ODB=$(PLACED_ODB) PICTURE_BOXES=build/flow/picture_boxes.txt openroad -exit -no_init flow/picture_boxes.tcl
	$(PYTHON_EXE) flow/picture.py build/flow/picture_boxes.txt runs/placed.png

# The routed layout pictures of runs/ from a GDS: macros, cells and signal wires, with the supply
# straps drawn faintly in the full picture only
ROUTED_GDS ?= $(FLOW_BUILD)/6_final.gds
ROUTED_PICTURE ?= runs/routed.png
ROUTED_PICTURE_SMALL ?= runs/routed_small.png
MACRO_LEFS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef)
LAYER_PROPERTIES := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

routed-picture: $(ROUTED_GDS)
	$(PYTHON_EXE) flow/layout_picture.py $(ROUTED_GDS) $(LAYER_PROPERTIES) $(ROUTED_PICTURE) --straps --lef $(MACRO_LEFS)
	$(PYTHON_EXE) flow/layout_picture.py $(ROUTED_GDS) $(LAYER_PROPERTIES) $(ROUTED_PICTURE_SMALL) --width 600 --lef $(MACRO_LEFS)

early: $(PLACED_ODB)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/signoff/early

# NETLIST SIMULATION
# Scan flush and four-state run on a netlist written from a database. The database is no
# prerequisite, so these targets never start a flow stage, and they fail when it is missing.
NETLIST_ODB ?= build/flow/6_final.odb
DFT_BUILD := build/dft
SCAN_CASES := $(basename $(notdir $(wildcard tests/cases/scan/*.tcl)))
FOUR_STATE_CASES := $(basename $(notdir $(wildcard tests/cases/four_state/*.tcl)))

.PHONY: scan-flush four-state scan-flush-cases four-state-cases

scan-flush:
	tb/netlist_sim.sh scan-flush $(NETLIST_ODB) $(DFT_BUILD)/scan_flush

four-state:
	tb/netlist_sim.sh four-state $(NETLIST_ODB) $(DFT_BUILD)/four_state

# Each case spoils the database before the netlist is written, and the simulation must fail on
# it by its own verdicts, not by a crash. Cases run in parallel under make -j.
define netlist_sim_case
	@mkdir -p $(DFT_BUILD)/cases/$(1)
	@log=$(DFT_BUILD)/cases/$(1)/$*.log; \
	if tb/netlist_sim.sh $(1) $(NETLIST_ODB) $(DFT_BUILD)/cases/$(1)/$* tests/cases/$(2)/$*.tcl > $$log 2>&1; then \
	  echo "tests/cases/$(2)/$*.tcl: $(1) passed, see $$log"; exit 1; \
	elif grep -q '^FAIL ' $(DFT_BUILD)/cases/$(1)/$*/sim.log 2>/dev/null; then \
	  echo "tests/cases/$(2)/$*.tcl: $(1) fails as it must"; grep '^FAIL ' $(DFT_BUILD)/cases/$(1)/$*/sim.log | sed 's/^/  /'; \
	else \
	  echo "tests/cases/$(2)/$*.tcl: $(1) stopped before its verdicts, see $$log"; exit 1; \
	fi
endef

scan-flush-cases: $(addprefix scan-flush-case-,$(SCAN_CASES))
	@test -n "$(SCAN_CASES)" || { echo "no cases in tests/cases/scan"; exit 1; }

four-state-cases: $(addprefix four-state-case-,$(FOUR_STATE_CASES))
	@test -n "$(FOUR_STATE_CASES)" || { echo "no cases in tests/cases/four_state"; exit 1; }

scan-flush-case-%:
	$(call netlist_sim_case,scan-flush,scan)

four-state-case-%:
	$(call netlist_sim_case,four-state,four_state)

# CONTINUOUS INTEGRATION
# CI takes the flow through global placement and scan stitching, and judges that database, for
# the frozen design, the compact derivative and the speed grade. The function checks need only the sources, so
# they run beside the flow stages, and so do the ECO's testbench on its patched RTL and its
# counters test on the frozen RTL, where it must fail. The checks of the placed databases then run
# beside each other. Thread counts add up to the 12 to 15 cores of the runner in each step.
# The patched sources come first, because the grade's targets run in a make of their own, which
# would otherwise copy them while the other make reads them. The bench of release 1.2 (ECO 2) and
# the grade's bench run on the repaired sources, and the repair's tests on ECO 1's RTL, where they
# must fail.
ci: CI_FLOW_CORES := 6
ci: CI_COMPACT_CORES := 5
ci: CI_SIGNOFF_CORES := 4
ci: CI_FAST_CORES := 4
ci: CI_EARLY_CORES := 4
ci:
	$(MAKE) eco-src
	$(MAKE) repair-src
	$(MAKE) -j 8 --output-sync=target model-test cases-check function eco-bench eco2-bench eco-counters-frozen-rtl fast-bench \
	  repair-tests-eco-rtl $(GLOBAL_PLACED_ODB) \
	  $(COMPACT_GLOBAL_PLACED_ODB) fast-global-place NUM_CORES=$(CI_FLOW_CORES) COMPACT_CORES=$(CI_COMPACT_CORES) \
	  FAST_CORES=$(CI_FAST_CORES) SIGNOFF_CORES=$(CI_SIGNOFF_CORES)
	$(MAKE) -j 8 --output-sync=target floorplan-check floorplan-check-cases early four-state four-state-cases \
	  compact-floorplan-check compact-floorplan-check-cases compact-early fast-ci \
	  PLACED_ODB=$(GLOBAL_PLACED_ODB) NETLIST_ODB=$(GLOBAL_PLACED_ODB) COMPACT_PLACED_ODB=$(COMPACT_GLOBAL_PLACED_ODB) \
	  FAST_CORES=$(CI_FAST_CORES) NUM_CORES=2 SIGNOFF_CORES=$(CI_EARLY_CORES)

# FULL SIGN-OFF
# From the sources to GDS, then every check of the sign-off command and the project's own.
final: layout

final-check: $(FLOW_BUILD)/6_final.odb
	CHECK_ODB=$(FLOW_BUILD)/6_final.odb openroad -exit -no_init -threads $(NUM_CORES) flow/check_floorplan.tcl

# Every check runs, the project's own beside the sign-off command, and the target fails at the end
# if any of them failed. SIGNOFF_FLAGS passes --record or --release. The frozen design's checks
# run beside the layout stages of ECO 1 and ECO 2, and release 1.2's checks follow on ECO 2's final
# database.
SIGNOFF_FLAGS ?=
.PHONY: signoff-run signoff-frozen
signoff: final
	$(MAKE) -k -j 2 signoff-frozen eco2-signoff

signoff-frozen: final
	$(MAKE) -k -j 6 signoff-run final-check scan-flush four-state clock-check NETLIST_ODB=$(FLOW_BUILD)/6_final.odb

signoff-run:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

clean:
	rm -rf build/flow build/signoff build/dft
