# REPAIR OF THE BIST ENTRY
# Release 1.2 (ECO 2) and the speed grade carry a repair of the abandon on BIST entry and of two
# constraints. Their RTL, testbench and constraints are a copy of the frozen ones with ECO 1's
# patches and then those of eco/repair/ applied. The frozen sources stay as they are, so that
# release 1.1, ECO 1 and the compact derivative still build from them.
REPAIR_BUILD := build/repair
REPAIR_SRC := $(REPAIR_BUILD)/src
REPAIR_STAMPS := $(REPAIR_BUILD)/stamps
REPAIR_PATCHES := eco/rtl.patch eco/tb.patch $(sort $(wildcard eco/repair/*.patch))
REPAIR_RTL := $(addprefix $(REPAIR_SRC)/,$(sort $(wildcard rtl/*.sv)))
REPAIR_TB := $(addprefix $(REPAIR_SRC)/,$(sort $(wildcard tb/*.sv)))
REPAIR_CONSTRAINTS := $(REPAIR_SRC)/constraints
REPAIR_SDC := constraints/skiver_dcu_common.sdc $(REPAIR_CONSTRAINTS)/skiver_dcu_func.sdc
REPAIR_SHIFT_SDC := $(REPAIR_CONSTRAINTS)/skiver_dcu_shift.sdc
REPAIR_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv constraints/*.sdc)) $(REPAIR_PATCHES)

.PHONY: repair-src FORCE_REPAIR_STAMP
FORCE_REPAIR_STAMP:

# A hunk that does not apply exactly stops the copy. Each make writes its checksum to a file of
# its own before comparing, since CI runs two makes side by side.
$(REPAIR_STAMPS)/src.md5: $(REPAIR_SOURCES) FORCE_REPAIR_STAMP
	@mkdir -p $(@D)
	@new=$@.$$$$.new; md5sum $(REPAIR_SOURCES) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(REPAIR_SRC)/patched: $(REPAIR_STAMPS)/src.md5
	rm -rf $(REPAIR_SRC).new
	mkdir -p $(REPAIR_SRC).new
	cp -r rtl tb constraints $(REPAIR_SRC).new/
	for patch in $(REPAIR_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(REPAIR_SRC).new < $$patch || exit 1; done
	rm -rf $(REPAIR_SRC)
	mv $(REPAIR_SRC).new $(REPAIR_SRC)
	touch $@

$(REPAIR_RTL) $(REPAIR_TB) $(REPAIR_CONSTRAINTS)/skiver_dcu_func.sdc $(REPAIR_SHIFT_SDC): $(REPAIR_SRC)/patched

repair-src: $(REPAIR_SRC)/patched

# The repair's tests on ECO 1's RTL, with the repaired testbench. Each must
# fail there by its own verdict, and the target fails if one passes or stops before its verdict.
REPAIR_TESTS := bist_flush bist_pulse
REPAIR_ECO_RTL := $(REPAIR_BUILD)/eco_rtl
.PHONY: repair-tests-eco-rtl

repair-tests-eco-rtl: repair-src eco-src
	@mkdir -p $(REPAIR_ECO_RTL)
	$(PYTHON) -c "import json; d = json.load(open('fast/design.json')); \
	  d['files'] = [f.replace('$(REPAIR_SRC)/', '$(ECO_SRC)/') for f in d['files']]; \
	  d['bench']['plusargs'] = ['+test=' + name for name in '$(REPAIR_TESTS)'.split()]; \
	  json.dump(d, open('$(REPAIR_ECO_RTL)/design.json', 'w'), indent=2)"
	sed -e 's|^design = .*|name = "skiver_dcu_fast_eco_rtl"\ndesign = "$(REPAIR_ECO_RTL)/design.json"|' signoff/skiver_dcu_fast.toml > $(REPAIR_ECO_RTL)/config.toml
	@signoff run $(REPAIR_ECO_RTL)/config.toml --only design,bench --out build/signoff/repair_eco_rtl > $(REPAIR_ECO_RTL)/signoff.log 2>&1; \
	status=0; \
	for name in $(REPAIR_TESTS); do \
	  log=build/signoff/repair_eco_rtl/bench/run.test=$$name.log; \
	  if grep -q "BENCH FAIL $$name" $$log 2>/dev/null; then \
	    echo "the $$name test fails on ECO 1's RTL as it must:"; grep -E '^(ERROR|BENCH)' $$log | head -n 5 | sed 's/^/  /'; \
	  elif grep -q "^BENCH PASS" $$log 2>/dev/null; then \
	    echo "the $$name test passed on ECO 1's RTL, see $$log"; status=1; \
	  else \
	    echo "the $$name test stopped before its verdict, see $(REPAIR_ECO_RTL)/signoff.log"; status=1; \
	  fi; \
	done; \
	exit $$status
