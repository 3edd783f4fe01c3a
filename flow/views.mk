# HAND-OFF VIEWS
# The views are written from the final database, which is no prerequisite here, so these targets
# never start a flow stage. A content stamp of the database decides what is written again.
VIEWS_ODB ?= build/flow/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_ODB))6_final.gds
VIEWS_BUILD := build/views
VIEWS_STAMPS := $(VIEWS_BUILD)/stamps
VIEWS_JOBS ?= 3
VIEWS_DESIGN := skiver_dcu
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift mbist
VIEWS_CONSTRAINTS ?= constraints
VIEWS_CASES := $(basename $(notdir $(wildcard tests/cases/views/*.tcl)))
VIEWS_LIBERTY := $(VIEWS_BUILD)/liberty
VIEWS_SEQ_LIBS := $(addprefix $(VIEWS_LIBERTY)/,$(notdir $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*LVT_*_nldm_*.lib)))
VIEWS_COMMON := flow/settings.tcl flow/procs.tcl flow/views/libraries.tcl $(VIEWS_SEQ_LIBS)
VIEWS_SESSION = VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_BUILD) VIEWS_LIBERTY=$(VIEWS_LIBERTY) /usr/bin/time -f '$(1): %e s, %M kB' \
  openroad -exit -no_init -no_splash -threads 1 flow/views/$(2).tcl > $(VIEWS_BUILD)/logs/$(1).log 2>&1 \
  && tail -n 1 $(VIEWS_BUILD)/logs/$(1).log || { tail -n 20 $(VIEWS_BUILD)/logs/$(1).log; exit 1; }
# The corner sessions are the longest, so they come first under make -j.
VIEWS_FILES := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(VIEWS_DESIGN)_$(corner).lib) \
  $(VIEWS_BUILD)/$(VIEWS_DESIGN)_SS.spef $(VIEWS_BUILD)/$(VIEWS_DESIGN)_FF.spef \
  $(VIEWS_BUILD)/$(VIEWS_DESIGN).lef $(VIEWS_BUILD)/$(VIEWS_DESIGN).v $(VIEWS_BUILD)/$(VIEWS_DESIGN)_pg.v \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_BUILD)/$(VIEWS_DESIGN)_$(mode).sdc) $(VIEWS_BUILD)/$(VIEWS_DESIGN).gds

.PHONY: views views-files views-cases pin-order FORCE_VIEWS_STAMP
FORCE_VIEWS_STAMP:

views:
	$(MAKE) --no-print-directory -j$(VIEWS_JOBS) views-files
	VIEWS_LIBERTY=$(VIEWS_LIBERTY) flow/views/check.sh $(VIEWS_BUILD)
	$(MAKE) --no-print-directory eco2-views

views-files: $(VIEWS_FILES) $(VIEWS_BUILD)/README

$(VIEWS_STAMPS)/%.md5: FORCE_VIEWS_STAMP
	@test -f $(VIEWS_$*) || { echo "no file $(VIEWS_$*) (VIEWS_$*)"; exit 1; }
	@mkdir -p $(@D) $(VIEWS_BUILD)/logs $(VIEWS_BUILD)/notes $(VIEWS_BUILD)/scratch
	@md5sum $(VIEWS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SEQUENTIAL LIBRARIES
# Copies without the clock gates' when condition on their clock arcs (flow/views/libraries.tcl).
$(VIEWS_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@
	@! cmp -s $< $@ || { rm $@; echo "no clock gate condition in $<"; exit 1; }

# LAYOUT
# A stream-out older than the database belongs to an earlier layout.
$(VIEWS_BUILD)/$(VIEWS_DESIGN).gds: $(VIEWS_STAMPS)/GDS.md5 $(VIEWS_STAMPS)/ODB.md5
	@test $(VIEWS_GDS) -nt $(VIEWS_ODB) || { echo "$(VIEWS_GDS) is older than $(VIEWS_ODB)"; exit 1; }
	cp $(VIEWS_GDS) $@

# ABSTRACT AND NETLISTS
$(VIEWS_BUILD)/$(VIEWS_DESIGN).lef: $(VIEWS_STAMPS)/ODB.md5 flow/views/abstract.tcl $(VIEWS_COMMON)
	$(call VIEWS_SESSION,abstract,abstract)

$(VIEWS_BUILD)/$(VIEWS_DESIGN).v $(VIEWS_BUILD)/$(VIEWS_DESIGN)_pg.v: $(VIEWS_BUILD)/$(VIEWS_DESIGN).lef
	@test -f $@

# PARASITICS AND TIMING MODELS
# One session per corner. The TT parasitics serve only their model, and are not kept.
$(VIEWS_BUILD)/$(VIEWS_DESIGN)_func_model.sdc: constraints/skiver_dcu_common.sdc $(VIEWS_CONSTRAINTS)/skiver_dcu_func.sdc
	@mkdir -p $(@D)
	{ grep -v '^set_driving_cell' constraints/skiver_dcu_common.sdc; \
	  grep -v '^source constraints/skiver_dcu_common.sdc' $(VIEWS_CONSTRAINTS)/skiver_dcu_func.sdc; } > $@
	@test -z "$$(grep -E '^\s*(source|read_sdc)' $@ | grep -v '/opt/signoff/sdc.tcl')" || \
	  { echo "$@ reads another file, which may set a driving cell"; exit 1; }
	@! grep -q set_driving_cell $@ || { echo "$@ still sets a driving cell"; exit 1; }

$(VIEWS_BUILD)/$(VIEWS_DESIGN)_%.lib: $(VIEWS_STAMPS)/ODB.md5 $(VIEWS_BUILD)/$(VIEWS_DESIGN)_func_model.sdc flow/views/corner.tcl $(VIEWS_COMMON)
	VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_BUILD)/$(VIEWS_DESIGN)_func_model.sdc \
	  VIEWS_SPEF=$(if $(filter TT,$*),$(VIEWS_BUILD)/scratch/TT.spef,$(VIEWS_BUILD)/$(VIEWS_DESIGN)_$*.spef) \
	  $(call VIEWS_SESSION,corner_$*,corner)
	rm -f $(VIEWS_BUILD)/scratch/TT.spef

$(VIEWS_BUILD)/$(VIEWS_DESIGN)_SS.spef $(VIEWS_BUILD)/$(VIEWS_DESIGN)_FF.spef: $(VIEWS_BUILD)/$(VIEWS_DESIGN)_%.spef: $(VIEWS_BUILD)/$(VIEWS_DESIGN)_%.lib
	@test -f $@

# CONSTRAINTS
$(foreach mode,$(VIEWS_MODES),$(VIEWS_BUILD)/$(VIEWS_DESIGN)_$(mode).sdc): $(VIEWS_BUILD)/$(VIEWS_DESIGN)_%.sdc: \
  $(VIEWS_CONSTRAINTS)/skiver_dcu_%.sdc constraints/skiver_dcu_common.sdc flow/views/constraints.tcl $(VIEWS_COMMON) \
  $(VIEWS_BUILD)/$(VIEWS_DESIGN)_SS.spef $(VIEWS_BUILD)/$(VIEWS_DESIGN)_FF.spef
	VIEWS_MODE=$* $(call VIEWS_SESSION,constraints_$*,constraints)

$(VIEWS_BUILD)/README: $(VIEWS_FILES) flow/views/readme.tcl
	tclsh flow/views/readme.tcl $(VIEWS_BUILD) $(VIEWS_ODB)

# FAILING CASES
# Each case spoils one view in a folder of its own, and its read-back must fail by the check's own
# verdicts, not by a crash. The views must be built first.
views-cases:
	@test -n "$(VIEWS_CASES)" || { echo "no cases in tests/cases/views"; exit 1; }
	@$(MAKE) --no-print-directory -j$(VIEWS_JOBS) $(addprefix views-case-,$(VIEWS_CASES))

views-case-%:
	@test -f $(VIEWS_BUILD)/README || { echo "no views in $(VIEWS_BUILD); make views builds them"; exit 1; }
	@mkdir -p $(VIEWS_BUILD)/cases
	@folder=$(VIEWS_BUILD)/cases/$*; log=$(VIEWS_BUILD)/cases/$*.log; \
	checks=$$(tclsh flow/views/spoil.tcl tests/cases/views/$*.tcl $(VIEWS_BUILD) $$folder) || exit 1; \
	if VIEWS_JOBS=1 VIEWS_LIBERTY=$(VIEWS_LIBERTY) flow/views/check.sh $$folder $$checks > $$log 2>&1; then \
	  echo "tests/cases/views/$*.tcl: read-back passed, see $$log"; exit 1; \
	elif grep -q '^FAIL ' $$folder/checks/*.log; then \
	  echo "tests/cases/views/$*.tcl: read-back fails as it must"; grep -h '^FAIL ' $$folder/checks/*.log | sed 's/^/  /'; \
	else \
	  echo "tests/cases/views/$*.tcl: read-back stopped before its verdicts, see $$log"; exit 1; \
	fi

# PIN ORDER
pin-order:
	@test -f $(VIEWS_ODB) || { echo "no file $(VIEWS_ODB)"; exit 1; }
	VIEWS_ODB=$(VIEWS_ODB) PIN_ORDER=doc/pin_order.csv openroad -exit -no_init -no_splash -threads 1 flow/views/pin_order.tcl
