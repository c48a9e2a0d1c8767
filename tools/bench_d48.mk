# Testbench checks of the derivative at depth 48

D48_BENCH_DIR := build/d48/bench
D48_BENCH_THREADS ?= 4
D48_BENCH_CELLS := tests/cells/kit_cells.sv models/fakeram_256x128.sv models/fakeregfile_64x64.sv
D48_BENCH_RUN = $(SIM_RUN) --top ingot_rtmr_tb --timescale 1ns/1ps --threads $(D48_BENCH_THREADS)

# Show that the lead check fails with the take lead of depth 32 (293 cycles) in the workload run.
# The measured lead is 437 cycles, and the run must stop on exactly that error.
D48_LEAD_BAD := $(D48_BENCH_DIR)/lead_bad

d48-lead-bad: d48-sources
	@mkdir -p $(D48_LEAD_BAD)
	@cp build/d48/tb/ingot_model_pkg.sv $(D48_LEAD_BAD)/ingot_model_pkg.sv
	@sed 's/localparam int H2F_TAKE_CYCLES = 18 \* BLOCK_FLITS + 5;/localparam int H2F_TAKE_CYCLES = 293;/' \
	  build/d48/tb/ingot_rtmr_tb.sv > $(D48_LEAD_BAD)/ingot_rtmr_tb.sv
	@grep -q "localparam int H2F_TAKE_CYCLES = 293;" $(D48_LEAD_BAD)/ingot_rtmr_tb.sv \
	  || { echo "d48-lead-bad: FAIL, the take lead was not found to patch"; exit 1; }
	@echo "d48-lead-bad: workload run with H2F_TAKE_CYCLES 293 (log $(D48_LEAD_BAD)/workload.log)"
	@if $(D48_BENCH_RUN) $(D48_BENCH_CELLS) $(D48_RTL_FILES) $(D48_LEAD_BAD)/ingot_model_pkg.sv \
	    $(D48_LEAD_BAD)/ingot_rtmr_tb.sv +test=workload +seed=1 +period_ns=0.941176 > $(D48_LEAD_BAD)/workload.log 2>&1 \
	    && ! grep -q "^BENCH FAIL" $(D48_LEAD_BAD)/workload.log; then \
	  tail -n 3 $(D48_LEAD_BAD)/workload.log; echo "d48-lead-bad: FAIL, the run passed with the take lead of depth 32"; exit 1; \
	fi
	@grep "ERROR lead host word take" $(D48_LEAD_BAD)/workload.log || true
	@grep -q "ERROR lead host word take to fiber block start (H2F_TAKE_CYCLES): measured 437 to 437 cycles, bench constant 293" \
	  $(D48_LEAD_BAD)/workload.log || { echo "d48-lead-bad: FAIL, the run failed without the lead check's error"; exit 1; }
	@echo "d48-lead-bad: PASS, the lead check measured 437 cycles against the constant 293"

# Show that the lead check fails on a window wider than two cycles in an RTL run. The workload run's bench is
# changed to keep only the first flit that bounds the TX FIFO write lead from below, which leaves the window at 56 to
# 66 cycles around the constant 66. The run must stop on exactly that error, and pass only with +wide_lead_window,
# the setting of the idle-power check's netlist run.
D48_LEAD_WIDE := $(D48_BENCH_DIR)/lead_wide

d48-lead-wide-bad: d48-sources
	@mkdir -p $(D48_LEAD_WIDE)
	@cp build/d48/tb/ingot_model_pkg.sv $(D48_LEAD_WIDE)/ingot_model_pkg.sv
	@sed 's/^      if (ptx_idle_time > 0.0) begin$$/      if (ptx_idle_time > 0.0 \&\& f2h_lead_lower == 0) begin/' \
	  build/d48/tb/ingot_rtmr_tb.sv > $(D48_LEAD_WIDE)/ingot_rtmr_tb.sv
	@grep -q "if (ptx_idle_time > 0.0 && f2h_lead_lower == 0) begin" $(D48_LEAD_WIDE)/ingot_rtmr_tb.sv \
	  || { echo "d48-lead-wide-bad: FAIL, the write lead's lower bound was not found to patch"; exit 1; }
	@echo "d48-lead-wide-bad: workload run with one lower bound of the write lead (log $(D48_LEAD_WIDE)/workload.log)"
	@if $(D48_BENCH_RUN) $(D48_BENCH_CELLS) $(D48_RTL_FILES) $(D48_LEAD_WIDE)/ingot_model_pkg.sv \
	    $(D48_LEAD_WIDE)/ingot_rtmr_tb.sv +test=workload +seed=1 +period_ns=0.941176 > $(D48_LEAD_WIDE)/workload.log 2>&1 \
	    && ! grep -q "^BENCH FAIL" $(D48_LEAD_WIDE)/workload.log; then \
	  tail -n 3 $(D48_LEAD_WIDE)/workload.log; echo "d48-lead-wide-bad: FAIL, the run passed with a wide window"; exit 1; \
	fi
	@grep "ERROR lead fiber block end" $(D48_LEAD_WIDE)/workload.log || true
	@grep -q "ERROR lead fiber block end to TX FIFO write (F2H_WRITE_CYCLES): measured only to 56 to 66 cycles$$" \
	  $(D48_LEAD_WIDE)/workload.log || { echo "d48-lead-wide-bad: FAIL, the run failed without the wide window's error"; exit 1; }
	@echo "d48-lead-wide-bad: the same run with +wide_lead_window (log $(D48_LEAD_WIDE)/workload_wide.log)"
	@$(D48_BENCH_RUN) $(D48_BENCH_CELLS) $(D48_RTL_FILES) $(D48_LEAD_WIDE)/ingot_model_pkg.sv \
	  $(D48_LEAD_WIDE)/ingot_rtmr_tb.sv +test=workload +seed=1 +wide_lead_window +period_ns=0.941176 \
	  > $(D48_LEAD_WIDE)/workload_wide.log 2>&1 || true
	@grep -q "^BENCH PASS$$" $(D48_LEAD_WIDE)/workload_wide.log \
	  && grep -q "measured only to 56 to 66 cycles, allowed by +wide_lead_window" $(D48_LEAD_WIDE)/workload_wide.log \
	  || { tail -n 3 $(D48_LEAD_WIDE)/workload_wide.log; echo "d48-lead-wide-bad: FAIL, +wide_lead_window did not allow the window"; exit 1; }
	@echo "d48-lead-wide-bad: PASS, the strict check failed on the window of 56 to 66 cycles, and only +wide_lead_window let it pass"

# Show that the burst figure falls short at depth 32. The errors run of the derivative's testbench, with the
# model's depth, marker, preamble word, the ID and the top set back to release 1.1's, runs against release
# 1.1's RTL. Its bursts are 4*D bytes of that depth, so the run passes and the figure is 128 bytes.
D48_BURST_D32 := $(D48_BENCH_DIR)/burst_d32

d48-burst-d32: d48-sources func-eco-sources
	@mkdir -p $(D48_BURST_D32)
	@sed -e 's/localparam int DEPTH = 48;/localparam int DEPTH = 32;/' \
	  -e "s/MARKER = 128'h2e72656b72616d203834206874706544;/MARKER = 128'h72656b72616d20524d5452746f676e49;/" \
	  -e "s/PREAMBLE_SYNC = 64'h3C5A_A5C3_691E_F096;/PREAMBLE_SYNC = 64'hC3A5_5A3C_96E1_0F69;/" \
	  build/d48/tb/ingot_model_pkg.sv > $(D48_BURST_D32)/ingot_model_pkg.sv
	@sed -e "s/ID_VALUE = 32'h494E_3438;/ID_VALUE = 32'h494E_4731;/" -e 's/^  ingot_rtmr_d48 dut (/  ingot_rtmr dut (/' \
	  -e "s/!= 64'h3C5A_A5C3_691E_F096) fail/!= 64'hC3A5_5A3C_96E1_0F69) fail/" \
	  build/d48/tb/ingot_rtmr_tb.sv > $(D48_BURST_D32)/ingot_rtmr_tb.sv
	@test "$$(grep -c -e '^  localparam int DEPTH = 32;$$' \
	  -e "^  localparam logic \[127:0\] MARKER = 128'h72656b72616d20524d5452746f676e49;$$" \
	  -e "^  localparam logic \[63:0\] PREAMBLE_SYNC = 64'hC3A5_5A3C_96E1_0F69;$$" $(D48_BURST_D32)/ingot_model_pkg.sv)" = 3 \
	  || { echo "d48-burst-d32: FAIL, the model was not set back to release 1.1"; exit 1; }
	@test "$$(grep -c -e "ID_VALUE = 32'h494E_4731;" -e '^  ingot_rtmr dut (' -e "!= 64'hC3A5_5A3C_96E1_0F69) fail" \
	  $(D48_BURST_D32)/ingot_rtmr_tb.sv)" = 3 \
	  || { echo "d48-burst-d32: FAIL, the testbench was not set back to release 1.1"; exit 1; }
	@echo "d48-burst-d32: errors run at depth 32 on build/func_eco/rtl (log $(D48_BURST_D32)/errors.log)"
	@$(D48_BENCH_RUN) $(D48_BENCH_CELLS) $(FUNC_ECO_RTL) $(D48_BURST_D32)/ingot_model_pkg.sv \
	  $(D48_BURST_D32)/ingot_rtmr_tb.sv +test=errors +seed=3 +period_ns=0.941176 > $(D48_BURST_D32)/errors.log 2>&1 \
	  || { tail -n 5 $(D48_BURST_D32)/errors.log; echo "d48-burst-d32: FAIL, the errors run failed at depth 32"; exit 1; }
	@grep -E "burst|FIGURE burst_bytes_corrected" $(D48_BURST_D32)/errors.log
	@grep -q "^BENCH PASS$$" $(D48_BURST_D32)/errors.log && ! grep -q "^BENCH FAIL" $(D48_BURST_D32)/errors.log \
	  || { echo "d48-burst-d32: FAIL, the errors run did not end in BENCH PASS"; exit 1; }
	@figure=$$(sed -n 's/^FIGURE burst_bytes_corrected \([0-9]*\)$$/\1/p' $(D48_BURST_D32)/errors.log); \
	if [ -z "$$figure" ]; then echo "d48-burst-d32: FAIL, no burst figure"; exit 1; fi; \
	if [ "$$figure" -ge 192 ] || [ "$$figure" -ne 128 ]; then \
	  echo "d48-burst-d32: FAIL, burst figure $$figure bytes, expected 128"; exit 1; \
	fi; \
	echo "d48-burst-d32: PASS, burst figure $$figure bytes at depth 32, below the 192 of the goal"

.PHONY: d48-lead-bad d48-lead-wide-bad d48-burst-d32
