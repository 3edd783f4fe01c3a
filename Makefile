# Skiver-DCU build, check and hand-off targets
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
CONFIG := signoff/skiver_dcu.toml
SIGNOFF_CORES ?= 6

.PHONY: all ci model-test cases cases-check bench function picture early final signoff clean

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
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants

# LAYOUT
include flow/flow.mk

# The layout picture of runs/ from a placed database
picture: $(PLACED_ODB)
	PICTURE_ODB=$(PLACED_ODB) PICTURE_BOXES=build/flow/picture_boxes.txt openroad -exit -no_init flow/picture_boxes.tcl
	$(PYTHON_EXE) flow/picture.py build/flow/picture_boxes.txt runs/placed.png

early: $(PLACED_ODB)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/signoff/early

# CONTINUOUS INTEGRATION
# CI takes the flow through global placement and scan stitching, and judges that database.
ci: model-test cases-check function
	$(MAKE) floorplan-check floorplan-check-cases early PLACED_ODB=$(GLOBAL_PLACED_ODB)

# FULL SIGN-OFF
# The stages after placement (clock tree, routing, fill, GDS) are not written yet, so the full
# sign-off stops here with an error instead of judging a partial layout.
final:
	@echo "the flow ends at detailed placement; clock tree, routing and GDS stages are not written yet"
	@exit 1

signoff: final
	signoff run $(CONFIG)

clean:
	rm -rf build/flow build/signoff
