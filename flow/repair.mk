# REPAIR OF THE BIST ENTRY
# The speed grade carries a repair of the abandon on BIST entry and of two constraints, which
# releases 1.1 to 1.3 do not. Its RTL, testbench and constraints are a copy of the frozen ones
# with ECO 1's patches and then those of eco/repair/ applied. The frozen sources stay as they
# are, so that the other releases still build from them.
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
