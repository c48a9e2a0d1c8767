# Team tool commands

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# The design file and top of the level being built; release 2.0 passes its own
DESIGN_JSON ?= design.json
DESIGN_TOP ?= ingot_rtmr
export DESIGN_TOP

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_PARAMS ?=

$(SYNTH_NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(SYNTH_NETLIST) (log $(SYNTH_DIR)/synth.log)"
	@gatesyn tools/synth.tcl top=$(DESIGN_TOP) out=$(SYNTH_DIR) threads=$(THREADS) sdc=constraints/func.sdc \
	  $(addprefix param=,$(SYNTH_PARAMS)) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

# Synthesis of the functional ECO's patched RTL, with the same script
FUNC_ECO_SYNTH_DIR := build/func_eco/synth
FUNC_ECO_SYNTH_NETLIST := $(FUNC_ECO_SYNTH_DIR)/ingot_rtmr.v
FUNC_ECO_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")

$(FUNC_ECO_SYNTH_NETLIST): $(FUNC_ECO_RTL) constraints/func.sdc tools/synth.tcl
	@mkdir -p $(FUNC_ECO_SYNTH_DIR)
	@echo "synthesis: $(FUNC_ECO_SYNTH_NETLIST) (log $(FUNC_ECO_SYNTH_DIR)/synth.log)"
	@gatesyn tools/synth.tcl out=$(FUNC_ECO_SYNTH_DIR) threads=$(THREADS) sdc=constraints/func.sdc \
	  $(addprefix param=,$(SYNTH_PARAMS)) $(FUNC_ECO_RTL) > $(FUNC_ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(FUNC_ECO_SYNTH_DIR)/synth.log; exit 1; }

func-eco-synth: $(FUNC_ECO_SYNTH_NETLIST)

# Layout and simulation
PNR_RUN = laypnr -exit -no_init -no_splash -threads $(THREADS)
SIM_RUN = poppy sim

# Equivalence of the layout netlist with the RTL
EQUIV_NETLIST ?= $(or $(FLOW),build/flow)/3_place.v
EQUIV_DIR ?= build/equiv
EQUIV_WALL_S ?= 300
# The repaired parts' TX FIFO has 64 words, so its read index never leaves the array and is no x source there
EQUIV_X_FINDINGS ?= tools/equiv/x_findings.txt
EQUIV_RUN = THREADS=$(THREADS) LIB_DIR=$(ASAP7_LIB_DIR) EQUIV_TOP=$(DESIGN_TOP) EQUIV_X_FINDINGS=$(abspath $(EQUIV_X_FINDINGS)) \
  tools/equiv/run.sh

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_RUN) $(EQUIV_NETLIST) $(EQUIV_DIR) $(SYNTH_DIR)/stages $(RTL_FILES)

# Show that the proof fails on the netlist with one gate changed
# With four clocks a real fault ends as no answer (exit 2) rather than a difference, so any exit but 0 is the
# expected result, and a shorter budget suffices because the sound netlist passes in well under a minute.
EQUIV_BAD_WALL_S ?= 120

equiv-bad: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@mkdir -p $(EQUIV_DIR)_bad
	@python3 tools/equiv/break_gate.py $(EQUIV_NETLIST) $(EQUIV_DIR)_bad/netlist.v
	@if EQUIV_WALL_S=$(EQUIV_BAD_WALL_S) $(EQUIV_RUN) $(EQUIV_DIR)_bad/netlist.v $(EQUIV_DIR)_bad \
	    $(SYNTH_DIR)/stages $(RTL_FILES); then \
	  echo "equiv-bad: FAIL, the netlist with a changed gate passed"; exit 1; \
	fi
	@echo "equiv-bad: PASS, the netlist with a changed gate was not proved"

# Show that folding refuses a clock gate copy whose enable differs from its original's
equiv-fold-bad:
	@mkdir -p $(EQUIV_DIR)_bad
	@if python3 tools/equiv/fold_gates.py tests/cases/fold_gates_bad.v $(EQUIV_DIR)_bad/fold.v; then \
	  echo "equiv-fold-bad: FAIL, a copy with another enable was folded"; exit 1; \
	fi
	@python3 tools/equiv/fold_gates.py tests/cases/fold_gates_bad.v $(EQUIV_DIR)_bad/fold.v $(EQUIV_DIR)_bad/pairs.txt
	@if tools/equiv/prove_nets.sh tests/cases/fold_gates_bad.v fold_bad $(EQUIV_DIR)_bad/pairs.txt $(EQUIV_DIR)_bad/prove; then \
	  echo "equiv-fold-bad: FAIL, the other enable was proven equal to the original's"; exit 1; \
	fi
	@echo "equiv-fold-bad: PASS, the copy with another enable was refused, and its enable was not proven equal"

# Equivalence of the functional ECO's final netlist with the patched RTL
FUNC_ECO_EQUIV_NETLIST ?= build/func_eco/flow/8_final.v

func-eco-equiv: $(FUNC_ECO_EQUIV_NETLIST) $(FUNC_ECO_SYNTH_NETLIST)
	@EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_RUN) $(FUNC_ECO_EQUIV_NETLIST) build/func_eco/equiv $(FUNC_ECO_SYNTH_DIR)/stages \
	  $(FUNC_ECO_RTL)

.PHONY: synth func-eco-synth equiv func-eco-equiv equiv-bad equiv-fold-bad

# Random start state
include tools/random_start.mk

# Router log of the trunk rule ECO: no wire of a rule dropped or written as taper
# The router reports tapered rule wire as DRT-9919 and DRT-9973 warnings, and the length written as taper as
# DRT-9922, which must read 0 um.
TRUNK_ROUTE_LOG ?= build/trunk_eco/flow/logs/9_trunk_route.log

trunk-eco-route-log:
	@test -s $(TRUNK_ROUTE_LOG) || { echo "trunk-eco-route-log: FAIL no router log $(TRUNK_ROUTE_LOG)"; exit 1; }
	@if grep -E "DRT-99(19|73)" $(TRUNK_ROUTE_LOG); then \
	  echo "trunk-eco-route-log: FAIL the router tapered or dropped a rule in $(TRUNK_ROUTE_LOG)"; exit 1; \
	fi
	@grep "DRT-9922\] 0 um of the wire of nets with a non-default rule are written as TAPER" $(TRUNK_ROUTE_LOG) \
	  || { echo "trunk-eco-route-log: FAIL no 0 um taper line in $(TRUNK_ROUTE_LOG)"; exit 1; }
	@echo "trunk-eco-route-log: pass, no rule tapered or dropped in $(TRUNK_ROUTE_LOG)"

# Show that the log check fails on the route of release 1.0's rule, whose 64 nm wire the router tapers
trunk-eco-route-log-bad:
	@if $(MAKE) --no-print-directory trunk-eco-route-log TRUNK_ROUTE_LOG=tools/logs/trunk_route_released_rule.txt; then \
	  echo "trunk-eco-route-log-bad: FAIL the check passed a tapered trunk"; exit 1; \
	fi
	@echo "trunk-eco-route-log-bad: the check failed on the tapered trunk, as it must"

.PHONY: trunk-eco-route-log trunk-eco-route-log-bad

# Unit testbenches
include tools/unit.mk

# Testbench checks of the derivative at depth 48
include tools/bench_d48.mk
include tools/trace_d48_power.mk
include tools/bench_repair.mk
