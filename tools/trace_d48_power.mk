# Port trace comparison of release 2.1's RTL with release 2.0's, in the simulator

D48_POWER_TRACE_DIR := build/d48_power/trace
D48_POWER_TRACE_JOBS ?= 4
D48_POWER_TRACE = $(PYTHON) scripts/port_trace.py --design d48_power/design.json --sim "$(SIM_RUN)" \
  --jobs $(D48_POWER_TRACE_JOBS) --cells tests/cells/kit_cells.sv models/fakeram_256x128.sv models/fakeregfile_64x64.sv \
  --bench $(D48_TB_FILES) --reference $(D48_RTL_FILES)

.PHONY: d48-power-trace d48-power-trace-bad

# Write the dut's port outputs cycle by cycle in each of the twelve runs for both releases, and find them equal
d48-power-trace: d48-sources d48-power-sources
	mkdir -p $(D48_POWER_TRACE_DIR)
	$(D48_POWER_TRACE) --candidate $(D48_POWER_RTL_FILES) --out $(D48_POWER_TRACE_DIR)/release_2.1 \
	  | tee $(D48_POWER_TRACE_DIR)/release_2.1.txt

# Show that the comparison fails on release 2.1 with each corner turn gate opened a cycle late
D48_POWER_LATE = $(D48_POWER)/late_gate

d48-power-trace-bad: d48-sources d48-power-sources
	rm -rf $(D48_POWER_LATE)
	mkdir -p $(D48_POWER_LATE) $(D48_POWER_TRACE_DIR)
	cp -r $(D48_POWER)/rtl $(D48_POWER_LATE)/rtl
	patch -p1 -s -d $(D48_POWER_LATE) --no-backup-if-mismatch < tests/cases/late_gate.patch
	@if $(D48_POWER_TRACE) --candidate $(subst $(D48_POWER)/rtl,$(D48_POWER_LATE)/rtl,$(D48_POWER_RTL_FILES)) \
	    --out $(D48_POWER_TRACE_DIR)/late_gate > $(D48_POWER_TRACE_DIR)/late_gate.txt; then \
	  cat $(D48_POWER_TRACE_DIR)/late_gate.txt; echo "d48-power-trace-bad: FAIL, the late gate left the traces equal"; \
	  exit 1; \
	fi
	@grep -v "^\[port-trace\]" $(D48_POWER_TRACE_DIR)/late_gate.txt
	grep -q "^DIFF workload" $(D48_POWER_TRACE_DIR)/late_gate.txt
	@echo "d48-power-trace-bad: the comparison failed on the late gate, as it must"

# Count the cycles in which each candidate bank of release 2.0 loads, over the workload's sustained window
D48_BANK_WINDOW ?= +from_ns=2767 +to_ns=10831

.PHONY: d48-bank-loads

d48-bank-loads: d48-sources
	mkdir -p $(D48)/bench
	$(SIM_RUN) --top bank_loads --timescale 1ns/1ps --threads 4 tests/cells/kit_cells.sv models/fakeram_256x128.sv \
	  models/fakeregfile_64x64.sv $(D48_RTL_FILES) $(D48_TB_FILES) scripts/bank_loads.sv +test=workload +seed=1 \
	  $(D48_BANK_WINDOW) > $(D48)/bench/bank_loads.log 2>&1
	grep -q "^BENCH PASS" $(D48)/bench/bank_loads.log
	grep "^LOADS" $(D48)/bench/bank_loads.log
