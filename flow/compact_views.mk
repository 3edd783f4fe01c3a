# COMPACT DERIVATIVE VIEWS
# The hand-off views of the derivative's final database, in a folder of their own. Its pins keep
# the edges of doc/pin_order.csv and the order along each edge, at offsets of their own. Its pin
# order is compared line for line with doc/pin_order_compact.csv and by edge with doc/pin_order.csv.
COMPACT_VIEWS := $(COMPACT_BUILD)/views
COMPACT_PIN_ORDER := doc/pin_order_compact.csv
COMPACT_PIN_ORDER_EXPECTED ?= $(COMPACT_PIN_ORDER)
COMPACT_EDGE_ORDER_EXPECTED ?= doc/pin_order.csv
COMPACT_PIN_ORDER_CASES := $(wildcard tests/cases/pin_order_compact/*.csv)
.PHONY: views-compact pin-order-compact compact-pin-order-check compact-pin-order-cases

views-compact:
	@test -f $(COMPACT_ODB) || { echo "no file $(COMPACT_ODB)"; exit 1; }
	$(MAKE) --no-print-directory -j$(VIEWS_JOBS) views-files VIEWS_ODB=$(COMPACT_ODB) VIEWS_GDS=$(COMPACT_FLOW)/6_final.gds VIEWS_BUILD=$(COMPACT_VIEWS)
	VIEWS_LIBERTY=$(COMPACT_VIEWS)/liberty flow/views/check.sh $(COMPACT_VIEWS)
	$(MAKE) --no-print-directory compact-pin-order-check

# output file, target named in its header
define compact_pin_order
	@test -f $(COMPACT_ODB) || { echo "no file $(COMPACT_ODB)"; exit 1; }
	@mkdir -p $(dir $(1))
	VIEWS_ODB=$(COMPACT_ODB) PIN_ORDER=$(1) PIN_ORDER_TARGET=$(2) openroad -exit -no_init -no_splash -threads 1 flow/views/pin_order.tcl
endef

pin-order-compact:
	$(call compact_pin_order,$(COMPACT_PIN_ORDER),pin-order-compact)

# Both comparisons run and print their verdicts before the target fails on either.
compact-pin-order-check:
	$(call compact_pin_order,$(COMPACT_BUILD)/pin_order.csv,compact-pin-order-check)
	@status=0; \
	if [ ! -f $(COMPACT_PIN_ORDER_EXPECTED) ]; then \
	  echo "FAIL pin order of $(COMPACT_ODB): no file $(COMPACT_PIN_ORDER_EXPECTED)"; status=1; \
	elif diff <(grep -v '^#' $(COMPACT_PIN_ORDER_EXPECTED)) <(grep -v '^#' $(COMPACT_BUILD)/pin_order.csv) > $(COMPACT_BUILD)/pin_order.diff; then \
	  echo "PASS pin order of $(COMPACT_ODB) equals $(COMPACT_PIN_ORDER_EXPECTED), $$(grep -vc '^#' $(COMPACT_PIN_ORDER_EXPECTED)) lines"; \
	else \
	  echo "FAIL pin order of $(COMPACT_ODB) differs from $(COMPACT_PIN_ORDER_EXPECTED), with $$(grep -c '^<' $(COMPACT_BUILD)/pin_order.diff) lines only in it and $$(grep -c '^>' $(COMPACT_BUILD)/pin_order.diff) only in $(COMPACT_BUILD)/pin_order.csv, see $(COMPACT_BUILD)/pin_order.diff"; status=1; \
	fi; \
	tclsh flow/views/pin_order_edges.tcl $(COMPACT_EDGE_ORDER_EXPECTED) $(COMPACT_BUILD)/pin_order.csv || status=1; \
	exit $$status

# Each case is a spoiled copy of doc/pin_order.csv, and the edge order check must fail on it by its
# own verdict.
compact-pin-order-cases:
	@test -n "$(COMPACT_PIN_ORDER_CASES)" || { echo "no cases in tests/cases/pin_order_compact"; exit 1; }
	@mkdir -p $(COMPACT_BUILD)
	@for case in $(COMPACT_PIN_ORDER_CASES); do \
	  if $(MAKE) --no-print-directory compact-pin-order-check COMPACT_EDGE_ORDER_EXPECTED=$$case > $(COMPACT_BUILD)/pin_order_case.log 2>&1; then \
	    echo "$$case: check passed, see $(COMPACT_BUILD)/pin_order_case.log"; exit 1; \
	  elif grep -q '^FAIL edge order' $(COMPACT_BUILD)/pin_order_case.log; then \
	    echo "$$case: check fails as it must"; \
	    grep '^FAIL edge order' $(COMPACT_BUILD)/pin_order_case.log | sed 's/^/  /'; \
	  else \
	    echo "$$case: check stopped before its verdict, see $(COMPACT_BUILD)/pin_order_case.log"; exit 1; \
	  fi; \
	done
