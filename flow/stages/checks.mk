# Project checks: Vt mix, outline and idle power

CHECKS ?= build/checks
CHECK_THREADS ?= 2

# Check the routed layout once it is newer than the placement
CHECK_STAGE ?= $(shell [ $(FLOW)/6_final.v -nt $(FLOW)/3_place.v ] && echo 6_final || echo 3_place)
VT_MIX_DESIGN ?= $(FLOW)/$(CHECK_STAGE).v
OUTLINE_DEF ?= $(FLOW)/1_floorplan.def
POWER_NETLIST ?= $(FLOW)/$(CHECK_STAGE).v
POWER_DEF ?= $(FLOW)/$(CHECK_STAGE).def
POWER_SPEF ?=
POWER_BENCH ?= tb
POWER_WORKLOAD_PLUSARGS ?=
OUTLINE_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: project-checks vt-mix vt-mix-bad outline outline-bad outline-fixed-bad idle-power idle-power-bad

project-checks: vt-mix outline idle-power

vt-mix:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/vt_mix.py $(VT_MIX_DESIGN) | tee $(CHECKS)/vt_mix.txt

# Show that the check fails on a netlist with 37.5% SLVT cells
vt-mix-bad:
	@mkdir -p $(CHECKS)
	@if $(PYTHON) scripts/vt_mix.py tests/cases/vt_mix_slvt.v > $(CHECKS)/vt_mix_bad.txt; then \
	  cat $(CHECKS)/vt_mix_bad.txt; echo "vt-mix-bad: the check passed a netlist with too many SLVT cells"; exit 1; \
	fi
	@cat $(CHECKS)/vt_mix_bad.txt
	grep -q "^FAIL vt-mix: SLVT 37.50% of 8 cells" $(CHECKS)/vt_mix_bad.txt
	@echo "vt-mix-bad: the check failed on the SLVT-heavy netlist, as it must"

outline:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/outline.py --def $(OUTLINE_DEF) --netlist $(OUTLINE_NETLIST) --top $(DESIGN_TOP) \
	  $(addprefix --settings ,$(SETTINGS)) \
	  | tee $(CHECKS)/outline.txt

# Show that the check fails on a square die whose utilization is right
outline-bad:
	@mkdir -p $(CHECKS)
	@if $(PYTHON) scripts/outline.py --def tests/cases/outline_square.def --netlist tests/cases/outline_square.v \
	    $(addprefix --settings ,$(SETTINGS)) > $(CHECKS)/outline_bad.txt; then \
	  cat $(CHECKS)/outline_bad.txt; echo "outline-bad: the check passed a square die"; exit 1; \
	fi
	@cat $(CHECKS)/outline_bad.txt
	grep -q "^FAIL outline: die .* ratio 1.0000" $(CHECKS)/outline_bad.txt
	grep -q "^FAIL orientation" $(CHECKS)/outline_bad.txt
	@echo "outline-bad: the check failed on the square die, as it must"

# Show that a level on a fixed outline fails on a die of another size
outline-fixed-bad:
	@mkdir -p $(CHECKS)
	@if $(PYTHON) scripts/outline.py --def tests/cases/outline_square.def --netlist tests/cases/outline_square.v \
	    --settings flow/settings.tcl --settings flow/settings_d48.tcl --settings flow/settings_d48_power.tcl \
	    > $(CHECKS)/outline_fixed_bad.txt; then \
	  cat $(CHECKS)/outline_fixed_bad.txt; echo "outline-fixed-bad: the check passed a die of another size"; exit 1; \
	fi
	@cat $(CHECKS)/outline_fixed_bad.txt
	grep -q "^FAIL utilization: .* on release 2.0's outline of 266.112 x 177.390 um" $(CHECKS)/outline_fixed_bad.txt
	@echo "outline-fixed-bad: the check failed on the die of another size, as it must"

# Simulates the idle and workload runs on the netlist and reads a VCD of about 2 GB, so it takes about 8 minutes
idle-power:
	@mkdir -p $(CHECKS)/power
	$(PYTHON) scripts/idle_power.py --netlist $(POWER_NETLIST) --def $(POWER_DEF) --spef "$(POWER_SPEF)" --bench $(POWER_BENCH) \
	  --work $(CHECKS)/power --threads $(CHECK_THREADS) --sim "$(SIM_RUN)" --workload-plusargs "$(POWER_WORKLOAD_PLUSARGS)" \
	  --openroad "$(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS)" | tee $(CHECKS)/idle_power.txt

# Show that the judgement fails on a forged idle report above the limit and on a cut-off workload report
idle-power-bad:
	@mkdir -p $(CHECKS)
	@if $(PYTHON) scripts/idle_power.py --idle-report tests/cases/idle_power_idle.rpt \
	    --workload-report tests/cases/idle_power_workload.rpt > $(CHECKS)/idle_power_bad.txt; then \
	  cat $(CHECKS)/idle_power_bad.txt; echo "idle-power-bad: the check passed an idle power of a third"; exit 1; \
	fi
	@if $(PYTHON) scripts/idle_power.py --idle-report tests/cases/idle_power_idle.rpt \
	    --workload-report tests/cases/idle_power_truncated.rpt >> $(CHECKS)/idle_power_bad.txt; then \
	  cat $(CHECKS)/idle_power_bad.txt; echo "idle-power-bad: the check passed a cut-off report"; exit 1; \
	fi
	@cat $(CHECKS)/idle_power_bad.txt
	grep -q "^FAIL idle-power: idle standard-cell power is 33.33% of full load" $(CHECKS)/idle_power_bad.txt
	grep -q "^FAIL idle-power: .*idle_power_truncated.rpt has no .*Macro" $(CHECKS)/idle_power_bad.txt
	@echo "idle-power-bad: the check failed on the forged and the cut-off reports, as it must"

# Ring node crossing bounds at SS, on the final layout's extracted wires or, before routing, on estimated ones
RING_BOUND_DIR ?= $(CHECKS)/ring_bound
RING_BOUND_STAGE ?= 6_final
RING_BOUND_SPEF ?= $(if $(filter 6_final,$(RING_BOUND_STAGE)),$(abspath $(VIEW_DIR))/6_final_ss.spef)

.PHONY: ring-bound ring-bound-bad

ring-bound:
	@mkdir -p $(RING_BOUND_DIR)
	RING_BOUND_DB=$(abspath $(FLOW))/$(RING_BOUND_STAGE).odb RING_BOUND_SPEF=$(RING_BOUND_SPEF) \
	  $(PNR_RUN) scripts/ring_bound.tcl 2>&1 | tee $(RING_BOUND_DIR)/ring_bound_$(RING_BOUND_STAGE).txt

# Show that the check fails on the placed layout under the functional constraints alone, which bound these paths to
# a ring_clk period
ring-bound-bad:
	@mkdir -p $(RING_BOUND_DIR)
	@if RING_BOUND_DB=$(abspath $(FLOW))/3_place.odb SDC_FILE=constraints/func.sdc $(PNR_RUN) scripts/ring_bound.tcl \
	    > $(RING_BOUND_DIR)/ring_bound_bad.txt 2>&1; then \
	  cat $(RING_BOUND_DIR)/ring_bound_bad.txt; echo "ring-bound-bad: the check passed paths bounded to 10 ns"; exit 1; \
	fi
	@grep "ring_bound:" $(RING_BOUND_DIR)/ring_bound_bad.txt
	grep -q "FAIL requests: bound 10000.0 ps is not under 941.2 ps" $(RING_BOUND_DIR)/ring_bound_bad.txt
	grep -q "FAIL settings: bound 10000.0 ps is not under 941.2 ps" $(RING_BOUND_DIR)/ring_bound_bad.txt
	grep -q "FAIL reset_in: bound 10000.0 ps is not under 941.2 ps" $(RING_BOUND_DIR)/ring_bound_bad.txt
	grep -q "FAIL reset_core: bound 10000.0 ps is not under 941.2 ps" $(RING_BOUND_DIR)/ring_bound_bad.txt
	@echo "ring-bound-bad: the check failed on the constraints without the ring node's bounds, as it must"
