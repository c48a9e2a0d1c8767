# Interleave path unit testbench on release 2.0's RTL

D48_UNIT_TESTS ?= basic errors preamble_burst stop offset false_find slip_drop slip_insert rx_gap
D48_UNIT_DIR ?= build/d48/unit
UNIT_INTERLEAVE_FILES = $(addprefix $(1)/,ingot_pkg.sv ingot_sram_256x128.sv ingot_corner_turn.sv ingot_rs_encoder.sv \
  ingot_interleaver.sv ingot_deinterleaver.sv) models/fakeram_256x128.sv tests/unit/interleave_tb.sv
UNIT_RUN = poppy sim --top interleave_tb --timescale 1ns/1ps --threads 1 --seed 1

.PHONY: d48-unit d48-unit-bad

# Run each test at depth 48; a test passes only on exit 0 with its PASS line last
d48-unit: build/d48/rtl.stamp
	@mkdir -p $(D48_UNIT_DIR)
	@status=0; \
	for test in $(D48_UNIT_TESTS); do \
	  log=$(D48_UNIT_DIR)/$$test.log; \
	  echo "d48-unit: $$test (log $$log)"; \
	  if $(UNIT_RUN) $(call UNIT_INTERLEAVE_FILES,build/d48/rtl) +test=$$test > $$log 2>&1 \
	      && [ "$$(tail -n 1 $$log)" = "PASS $$test" ]; then \
	    echo "d48-unit: $$test PASS"; \
	  else \
	    tail -n 5 $$log; echo "d48-unit: $$test FAIL"; status=1; \
	  fi; \
	done; \
	exit $$status

# Show that the false find test fails on release 1.1's deinterleaver, which takes a hunt find at once
d48-unit-bad: build/func_eco/rtl.stamp
	@mkdir -p $(D48_UNIT_DIR)
	@log=$(D48_UNIT_DIR)/false_find_release_1.1.log; \
	echo "d48-unit-bad: false_find on release 1.1's RTL at depth 48 (log $$log)"; \
	$(UNIT_RUN) $(call UNIT_INTERLEAVE_FILES,build/func_eco/rtl) +test=false_find > $$log 2>&1; \
	if [ "$$(tail -n 1 $$log)" = "PASS false_find" ]; then \
	  echo "d48-unit-bad: FAIL, the test passed a deinterleaver without the confirmation"; exit 1; \
	fi; \
	grep "FAIL false_find: lock shown for" $$log; \
	grep "FAIL false_find: flits delivered from the false find" $$log; \
	echo "d48-unit-bad: the test failed on release 1.1's deinterleaver, as it must"

# Run the same tests on release 2.1's gated corner turn, with the bench's patch for the test enable
D48_POWER_UNIT_DIR ?= build/d48_power/unit
D48_POWER_UNIT_FILES = $(addprefix build/d48_power/rtl/,ingot_pkg.sv ingot_sram_256x128.sv ingot_clock_gate.sv \
  ingot_corner_turn.sv ingot_rs_encoder.sv ingot_interleaver.sv ingot_deinterleaver.sv) tests/cells/kit_cells.sv \
  models/fakeram_256x128.sv $(D48_POWER_UNIT_DIR)/tests/unit/interleave_tb.sv

.PHONY: d48-power-unit

d48-power-unit: build/d48_power/rtl.stamp d48_power/unit.patch
	@rm -rf $(D48_POWER_UNIT_DIR)
	@mkdir -p $(D48_POWER_UNIT_DIR)/tests
	@cp -r tests/unit $(D48_POWER_UNIT_DIR)/tests/unit
	@patch -p1 -s -d $(D48_POWER_UNIT_DIR) --no-backup-if-mismatch < d48_power/unit.patch
	@status=0; \
	for test in $(D48_UNIT_TESTS); do \
	  log=$(D48_POWER_UNIT_DIR)/$$test.log; \
	  echo "d48-power-unit: $$test (log $$log)"; \
	  if $(UNIT_RUN) $(D48_POWER_UNIT_FILES) +test=$$test > $$log 2>&1 \
	      && [ "$$(tail -n 1 $$log)" = "PASS $$test" ]; then \
	    echo "d48-power-unit: $$test PASS"; \
	  else \
	    tail -n 5 $$log; echo "d48-power-unit: $$test FAIL"; status=1; \
	  fi; \
	done; \
	exit $$status

# Ring node unit testbench on release 2.1's gated counters and snapshot, with the bench's patch for release 2.x's ID,
# the gates' test enable and the ordered-set event input, and the cases of design review row P2: COUNT read after a
# core reset in mid-traffic and after a clear between two pairs
D48_POWER_RING_DIR ?= build/d48_power/ring_unit
D48_POWER_RING_FILES = $(addprefix $(1)/,ingot_pkg.sv ingot_sync.sv ingot_reset_sync.sv ingot_clock_gate.sv \
  ingot_ring_node.sv) tests/cells/kit_cells.sv $(D48_POWER_RING_DIR)/tests/unit/ring_tb.sv
RING_RUN = poppy sim --top ring_tb --timescale 1ns/1ps --threads 1 --seed 1

.PHONY: d48-power-ring-unit d48-power-ring-unit-bad

$(D48_POWER_RING_DIR)/tests/unit/ring_tb.sv: tests/unit/ring_tb.sv d48_power/ring_unit.patch
	@rm -rf $(D48_POWER_RING_DIR)/tests
	@mkdir -p $(D48_POWER_RING_DIR)/tests/unit
	@cp tests/unit/ring_tb.sv $@
	@patch -p1 -s -d $(D48_POWER_RING_DIR) --no-backup-if-mismatch < d48_power/ring_unit.patch

# The test passes only on exit 0 with BENCH PASS last
d48-power-ring-unit: build/d48_power/rtl.stamp $(D48_POWER_RING_DIR)/tests/unit/ring_tb.sv
	@log=$(D48_POWER_RING_DIR)/ring.log; \
	echo "d48-power-ring-unit: release 2.1's ring node (log $$log)"; \
	if $(RING_RUN) $(call D48_POWER_RING_FILES,build/d48_power/rtl) > $$log 2>&1 \
	    && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	  tail -n 2 $$log | head -n 1; echo "d48-power-ring-unit: PASS"; \
	else \
	  grep FAIL $$log | head -n 20; echo "d48-power-ring-unit: FAIL"; exit 1; \
	fi

# Show that the test fails when the counter and snapshot gates open on their loads alone
d48-power-ring-unit-bad: build/d48_power/rtl.stamp $(D48_POWER_RING_DIR)/tests/unit/ring_tb.sv \
    tests/cases/ring_gate_counts_only.patch
	@rm -rf $(D48_POWER_RING_DIR)/bad
	@mkdir -p $(D48_POWER_RING_DIR)/bad
	@cp -r build/d48_power/rtl $(D48_POWER_RING_DIR)/bad/rtl
	@patch -p1 -s -d $(D48_POWER_RING_DIR)/bad --no-backup-if-mismatch < tests/cases/ring_gate_counts_only.patch
	@log=$(D48_POWER_RING_DIR)/ring_bad.log; \
	echo "d48-power-ring-unit-bad: gates on the loads alone (log $$log)"; \
	$(RING_RUN) $(call D48_POWER_RING_FILES,$(D48_POWER_RING_DIR)/bad/rtl) > $$log 2>&1; \
	if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	  echo "d48-power-ring-unit-bad: FAIL, the test passed counters that keep their counts through a core reset"; \
	  exit 1; \
	fi; \
	grep "FAIL CORRECTED after the core reset" $$log; \
	grep "FAIL CORRECTED after a clear between pairs" $$log; \
	echo "d48-power-ring-unit-bad: the test failed on the gates without the reset and the clear, as it must"
