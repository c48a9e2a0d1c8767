# The repair's testbench runs, on the released RTL of each part, where each must fail, and on the repaired RTL

REPAIR_RELEASED_DIR ?= build/repair/released
D48_REPAIR_RELEASED_DIR ?= build/d48_repair/released
REPAIR_RELEASED_RUN = $(SIM_RUN) --top ingot_rtmr_tb --timescale 1ns/1ps --threads 2

# Runs as test:seed, the same as in the parts' design files. loopback_full_rate is not among them, because it
# passes on the released RTL as well.
REPAIR_NEW_RUNS ?= reset_power_on:13 l1_last_flit:14 rx_elec_idle_short:14 loopback_ppm:16 flush_block0:13 \
  fall_flags:14 search_timeout:15
D48_REPAIR_NEW_RUNS ?= $(REPAIR_NEW_RUNS) confirm_fall:16

# Run each test of $(4) with the testbench in $(3) on the RTL files $(2), logs in $(5). A run counts as failing only
# with BENCH FAIL and an ERROR line, and without BENCH PASS, so that a build error is no catch.
define run_on_released
	@mkdir -p $(5)
	@status=0; \
	for run in $(4); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(5)/$$test.log; \
	  echo "$(1): $$test on the released RTL (log $$log)"; \
	  $(REPAIR_RELEASED_RUN) $(D48_BENCH_CELLS) $(2) $(3)/ingot_model_pkg.sv $(3)/ingot_rtmr_tb.sv \
	    +test=$$test +seed=$$seed +period_ns=0.941176 > $$log 2>&1; \
	  if grep -q "^BENCH PASS" $$log || ! grep -q "^BENCH FAIL" $$log || ! grep -q " ERROR " $$log; then \
	    tail -n 3 $$log; echo "$(1): FAIL, $$test did not fail on the released RTL"; status=1; \
	  else \
	    grep -m 1 " ERROR " $$log; echo "$(1): $$test failed on the released RTL, as it must"; \
	  fi; \
	done; \
	exit $$status
endef

.PHONY: repair-released d48-repair-released

# Release 1.3's new runs on release 1.1's RTL
repair-released: repair-sources func-eco-sources
	$(call run_on_released,repair-released,$(FUNC_ECO_RTL_FILES),build/repair/tb,$(REPAIR_NEW_RUNS),$(REPAIR_RELEASED_DIR))

# Release 2.2's new runs on release 2.1's RTL
d48-repair-released: d48-repair-sources d48-power-sources
	$(call run_on_released,d48-repair-released,$(D48_POWER_RTL_FILES),build/d48_repair/tb,$(D48_REPAIR_NEW_RUNS),$(D48_REPAIR_RELEASED_DIR))

# The same runs on the repaired RTL, loopback_full_rate among them: every one must pass
REPAIR_NEW_DIR ?= build/repair/new
D48_REPAIR_NEW_DIR ?= build/d48_repair/new
REPAIR_ALL_RUNS := $(REPAIR_NEW_RUNS) loopback_full_rate:15
D48_REPAIR_ALL_RUNS := $(D48_REPAIR_NEW_RUNS) loopback_full_rate:15

# Run each test of $(4) with the testbench in $(3) on the RTL files $(2), logs in $(5); a run passes on exit 0 with
# BENCH PASS and no BENCH FAIL
define run_on_repaired
	@mkdir -p $(5)
	@status=0; \
	for run in $(4); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(5)/$$test.log; \
	  echo "$(1): $$test (log $$log)"; \
	  if $(REPAIR_RELEASED_RUN) $(D48_BENCH_CELLS) $(2) $(3)/ingot_model_pkg.sv $(3)/ingot_rtmr_tb.sv \
	      +test=$$test +seed=$$seed +period_ns=0.941176 > $$log 2>&1 \
	      && grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then \
	    echo "$(1): $$test BENCH PASS"; \
	  else \
	    grep -m 3 " ERROR " $$log; tail -n 2 $$log; echo "$(1): $$test FAIL"; status=1; \
	  fi; \
	done; \
	exit $$status
endef

.PHONY: repair-new d48-repair-new

repair-new: repair-sources
	$(call run_on_repaired,repair-new,$(REPAIR_RTL_FILES),build/repair/tb,$(REPAIR_ALL_RUNS),$(REPAIR_NEW_DIR))

d48-repair-new: d48-repair-sources
	$(call run_on_repaired,d48-repair-new,$(D48_REPAIR_RTL_FILES),build/d48_repair/tb,$(D48_REPAIR_ALL_RUNS),$(D48_REPAIR_NEW_DIR))

# Release 2.2's TX FIFO read register against the group registers: two FIFOs side by side on the same random writes
# and reads must give the same head word, flags and levels on every edge (tests/unit/fifo_read_tb.sv)
FIFO_READ_DIR ?= build/d48_repair/fifo_read
FIFO_READ_SEEDS ?= 1 2 3
FIFO_READ_RUN = $(SIM_RUN) --top fifo_read_tb --timescale 1ns/1ps --threads 1
FIFO_READ_FILES = $(addprefix $(1)/,ingot_sync.sv ingot_reset_sync.sv ingot_clock_gate.sv) $(2) \
  tests/unit/adapter_cells.sv tests/unit/fifo_read_tb.sv

.PHONY: d48-fifo-read d48-fifo-read-bad

d48-fifo-read: d48-repair-sources
	@mkdir -p $(FIFO_READ_DIR)
	@status=0; \
	for seed in $(FIFO_READ_SEEDS); do \
	  log=$(FIFO_READ_DIR)/seed_$$seed.log; \
	  if $(FIFO_READ_RUN) --seed $$seed $(call FIFO_READ_FILES,build/d48_repair/rtl,build/d48_repair/rtl/ingot_async_fifo.sv) \
	      +seed=$$seed > $$log 2>&1 && [ "$$(tail -n 1 $$log)" = "PASS fifo_read" ]; then \
	    grep "read edges compared" $$log; echo "d48-fifo-read: seed $$seed PASS"; \
	  else \
	    tail -n 5 $$log; echo "d48-fifo-read: seed $$seed FAIL"; status=1; \
	  fi; \
	done; \
	exit $$status

# The same run on a copy whose read register takes the word at the current read index must fail
d48-fifo-read-bad: d48-repair-sources
	@mkdir -p $(FIFO_READ_DIR)/bad
	@sed 's/read_word <= storage\[read_index_next\];/read_word <= storage[read_index];/' \
	  build/d48_repair/rtl/ingot_async_fifo.sv > $(FIFO_READ_DIR)/bad/ingot_async_fifo.sv
	@grep -q "read_word <= storage\[read_index\];" $(FIFO_READ_DIR)/bad/ingot_async_fifo.sv \
	  || { echo "d48-fifo-read-bad: FAIL, the copy was not changed"; exit 1; }
	@log=$(FIFO_READ_DIR)/bad/seed_1.log; \
	$(FIFO_READ_RUN) --seed 1 $(call FIFO_READ_FILES,build/d48_repair/rtl,$(FIFO_READ_DIR)/bad/ingot_async_fifo.sv) \
	  +seed=1 > $$log 2>&1; \
	if [ "$$(tail -n 1 $$log)" = "PASS fifo_read" ] || ! grep -q "MISMATCH" $$log; then \
	  tail -n 3 $$log; echo "d48-fifo-read-bad: FAIL, the changed read register passed"; exit 1; \
	fi; \
	grep "read edges compared" $$log; \
	echo "d48-fifo-read-bad: the run failed on the changed read register, as it must"
