# CLOCK CHECK
# Insertion delay and spread of the built trees in every mode at both corners, one openroad
# session each. The database is no prerequisite, so the check never starts a flow stage, and it
# fails when the file is missing.
CLOCK_ODB ?= $(FLOW_BUILD)/6_final.odb
CLOCK_BUILD := build/clock_check
CLOCK_THREADS ?= 1
CLOCK_SESSIONS := $(foreach mode,func shift mbist,$(mode)_slow $(mode)_fast)
CLOCK_CASES := $(basename $(notdir $(wildcard tests/cases/clock/*.tcl)))

# mode, corner, output folder
CLOCK_SESSION = CLOCK_ODB=$(CLOCK_ODB) CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_OUT=$(3) \
  /usr/bin/time -f '$(1) $(2): %e s, %M kB' openroad -exit -no_init -threads $(CLOCK_THREADS) flow/clock_check.tcl

.PHONY: clock-check clock-check-cases $(addprefix clock-session-,$(CLOCK_SESSIONS)) $(addprefix clock-case-,$(CLOCK_CASES))

# Sessions run in parallel under make -j and keep their exit status. The check fails if any of
# them failed or stopped before its summary.
clock-check: $(addprefix clock-session-,$(CLOCK_SESSIONS))
	@status=0; stopped=0; \
	head -n 1 $(CLOCK_BUILD)/sessions/func_slow.tsv > $(CLOCK_BUILD)/clock_insertion.tsv 2>/dev/null; \
	for session in $(CLOCK_SESSIONS); do \
	  log=$(CLOCK_BUILD)/sessions/$$session.log; \
	  grep -E '^(PASS|FAIL) ' $$log; \
	  if ! grep -qE ': [0-9]+ passed, [0-9]+ failed$$' $$log; then \
	    echo "FAIL $$session: stopped before its summary, see $$log"; status=1; stopped=$$((stopped + 1)); \
	  elif [ "$$(cat $(CLOCK_BUILD)/sessions/$$session.status)" != 0 ]; then \
	    status=1; \
	  fi; \
	  tail -n +2 $(CLOCK_BUILD)/sessions/$$session.tsv >> $(CLOCK_BUILD)/clock_insertion.tsv 2>/dev/null; \
	done; \
	grep -hE '^[a-z]+ (slow|fast): [0-9.]+ s, [0-9]+ kB$$' $(CLOCK_BUILD)/sessions/*.log; \
	echo "clock check: $$(cat $(CLOCK_BUILD)/sessions/*.log | grep -c '^PASS ') passed, $$(cat $(CLOCK_BUILD)/sessions/*.log | grep -c '^FAIL ') failed, $$stopped sessions stopped, table in $(CLOCK_BUILD)/clock_insertion.tsv"; \
	exit $$status

$(addprefix clock-session-,$(CLOCK_SESSIONS)): clock-session-%:
	@mkdir -p $(CLOCK_BUILD)/sessions
	@rm -f $(CLOCK_BUILD)/sessions/$*.log $(CLOCK_BUILD)/sessions/$*.status $(CLOCK_BUILD)/sessions/$*.tsv
	@$(call CLOCK_SESSION,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(CLOCK_BUILD)/sessions) \
	  > $(CLOCK_BUILD)/sessions/$*.log 2>&1; echo $$? > $(CLOCK_BUILD)/sessions/$*.status

# Each case spoils the design after loading and names the verdict that it must fail, in the
# functional mode at SS. It must fail by that verdict, not by a crash.
clock-check-cases: $(addprefix clock-case-,$(CLOCK_CASES))
	@test -n "$(CLOCK_CASES)" || { echo "no cases in tests/cases/clock"; exit 1; }

$(addprefix clock-case-,$(CLOCK_CASES)): clock-case-%:
	@mkdir -p $(CLOCK_BUILD)/cases
	@case=tests/cases/clock/$*.tcl; log=$(CLOCK_BUILD)/cases/$*.log; \
	CLOCK_CASE=$$case $(call CLOCK_SESSION,func,slow,$(CLOCK_BUILD)/cases/$*) > $$log 2>&1; \
	status=$$?; target=$$(sed -n 's/^case target: //p' $$log); \
	if [ $$status -eq 0 ]; then \
	  echo "$$case: check passed, see $$log"; exit 1; \
	elif [ -z "$$target" ] || ! grep -qE ': [0-9]+ passed, [1-9][0-9]* failed$$' $$log; then \
	  echo "$$case: check stopped before its verdicts, see $$log"; exit 1; \
	elif grep -qF "FAIL $$target func SS: " $$log; then \
	  echo "$$case: check fails as it must"; grep -F "FAIL $$target func SS: " $$log | sed 's/^/  /'; \
	else \
	  echo "$$case: $$target did not fail, see $$log"; exit 1; \
	fi

# UNIT PICTURE
# The placed design with its cells colored by unit, and each unit's cell count, area and
# centroid. The database is no prerequisite, as above.
UNIT_ODB ?= $(PLACED_ODB)
UNIT_TABLE := $(CLOCK_BUILD)/unit_centroids.tsv

.PHONY: unit-picture

unit-picture:
	@mkdir -p $(CLOCK_BUILD)
	PICTURE_ODB=$(UNIT_ODB) PICTURE_BOXES=$(CLOCK_BUILD)/unit_boxes.txt openroad -exit -no_init -threads 1 flow/picture_boxes.tcl
	$(PYTHON_EXE) flow/picture.py $(CLOCK_BUILD)/unit_boxes.txt runs/placed_units.png --units $(UNIT_TABLE) --source $(notdir $(UNIT_ODB))
	@grep -v "^#" $(UNIT_TABLE) | column -t
