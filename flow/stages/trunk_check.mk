# Trunk rule and clock wire check of a metal-only reroute

# TRUNK_CHECK_DB names the layout to check (a database or DEF), TRUNK_CHECK_REFERENCE the layout whose clock wires it
# must keep. The reference's wires are dumped in one session and compared in a second, since a session holds one
# database.
TRUNK_CHECK_DB ?=
TRUNK_CHECK_REFERENCE ?= $(FUNC_ECO_FLOW)/8_final.odb
TRUNK_CHECK_DIR ?= build/trunk_check

# Clock nets besides the ruled ones that may change, each with its reason
# None are expected when only the trunk is rerouted.
TRUNK_CHECK_ALLOWED ?=

# The trunk rule's spacing on M6 and M7 that the specification gives, in nm
TRUNK_CHECK_SPACING ?= 96

TRUNK_CHECK_RUN = TRUNK_CHECK_SPACING=$(TRUNK_CHECK_SPACING) TRUNK_CHECK_DUMP=$(TRUNK_CHECK_DIR)/reference_wires.txt TRUNK_CHECK_ALLOWED="$(TRUNK_CHECK_ALLOWED)" \
  $(PNR_RUN) scripts/trunk_check.tcl

.PHONY: trunk-check trunk-check-bad trunk-spacing-bad trunk-reroute-bad

trunk-check:
	$(if $(TRUNK_CHECK_DB),,$(error trunk-check: set TRUNK_CHECK_DB to the layout to check))
	mkdir -p $(TRUNK_CHECK_DIR)
	rm -f $(TRUNK_CHECK_DIR)/reference_wires.txt
	TRUNK_CHECK_MODE=dump TRUNK_CHECK_DB=$(TRUNK_CHECK_REFERENCE) $(TRUNK_CHECK_RUN) 2>&1 \
	  | tee $(TRUNK_CHECK_DIR)/reference.log
	TRUNK_CHECK_MODE=check TRUNK_CHECK_DB=$(TRUNK_CHECK_DB) $(TRUNK_CHECK_RUN) 2>&1 | tee $(TRUNK_CHECK_DIR)/check.log

# Failing cases on the released layouts
TRUNK_BAD := $(TRUNK_CHECK_DIR)_bad
TRUNK_BAD_LAYOUT ?= $(FUNC_ECO_FLOW)/8_final.odb
TRUNK_BAD_REFERENCE ?= $(FLOW)/6_final.odb

trunk-check-bad: trunk-spacing-bad trunk-reroute-bad
	@mkdir -p $(TRUNK_BAD)
	@if $(MAKE) --no-print-directory trunk-check TRUNK_CHECK_DB=$(TRUNK_BAD_LAYOUT) \
	    TRUNK_CHECK_REFERENCE=$(TRUNK_BAD)/missing.odb TRUNK_CHECK_DIR=$(TRUNK_BAD)/missing \
	    > $(TRUNK_BAD)/missing.txt 2>&1; then \
	  cat $(TRUNK_BAD)/missing.txt; echo "trunk-check-bad: the check passed without a reference"; exit 1; \
	fi
	grep "FAIL no layout '$(TRUNK_BAD)/missing.odb'" $(TRUNK_BAD)/missing.txt
	@echo "trunk-check-bad: the check failed on each bad input, as it must"

# Release 1.1's trunk rule asks for 64 nm, and the router wrote the trunk at the least spacing of 32 nm
trunk-spacing-bad:
	@mkdir -p $(TRUNK_BAD)
	@if $(MAKE) --no-print-directory trunk-check TRUNK_CHECK_DB=$(TRUNK_BAD_LAYOUT) \
	    TRUNK_CHECK_REFERENCE=$(TRUNK_BAD_LAYOUT) TRUNK_CHECK_DIR=$(TRUNK_BAD)/spacing \
	    > $(TRUNK_BAD)/spacing.txt 2>&1; then \
	  cat $(TRUNK_BAD)/spacing.txt; echo "trunk-spacing-bad: the check passed release 1.1's trunk"; exit 1; \
	fi
	grep "FAIL clk_trunk M6 gap 32 nm under 64 nm" $(TRUNK_BAD)/spacing/check.log
	grep "FAIL check of .*: [1-9][0-9]* spacing violations, 0 changed clock nets, 0 other failures" \
	  $(TRUNK_BAD)/spacing/check.log
	@echo "trunk-spacing-bad: the check failed on the trunk's spacing alone, as it must"

# Release 1.1 against release 1.0: among the clock nets that the ECO rerouted are three of the always-on branch
# The ECO's three new clock leaves are allowed here because 1.0 has no such nets.
TRUNK_BAD_ALLOWED := eco11_clock_0_net eco11_clock_1_net eco11_clock_2_net
TRUNK_BAD_ALWAYS_ON := clknet_1_0_0__022045_ clknet_4_2__f__022045_ clknet_4_3__f__022045_

trunk-reroute-bad:
	@mkdir -p $(TRUNK_BAD)
	@if $(MAKE) --no-print-directory trunk-check TRUNK_CHECK_DB=$(TRUNK_BAD_LAYOUT) \
	    TRUNK_CHECK_REFERENCE=$(TRUNK_BAD_REFERENCE) TRUNK_CHECK_DIR=$(TRUNK_BAD)/reroute \
	    TRUNK_CHECK_ALLOWED="$(TRUNK_BAD_ALLOWED)" > $(TRUNK_BAD)/reroute.txt 2>&1; then \
	  cat $(TRUNK_BAD)/reroute.txt; echo "trunk-reroute-bad: the check passed the 1.1 clock wires against 1.0"; exit 1; \
	fi
	for net in $(TRUNK_BAD_ALWAYS_ON); do \
	  grep "FAIL clock net $$net (core_clk, scan_clk) was rerouted" $(TRUNK_BAD)/reroute/check.log || exit 1; \
	done
	grep "clock net eco11_clock_0_net (core_clk, scan_clk) is ruled or allowed" $(TRUNK_BAD)/reroute/check.log
	grep "FAIL check of .*: [0-9]* spacing violations, [1-9][0-9]* changed clock nets, 0 other failures" \
	  $(TRUNK_BAD)/reroute/check.log
	@echo "trunk-reroute-bad: the check failed on the rerouted always-on clock nets, as it must"
