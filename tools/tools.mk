# Team tool commands

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/ingot_rtmr.v
SYNTH_PARAMS ?=

$(SYNTH_NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(SYNTH_NETLIST) (log $(SYNTH_DIR)/synth.log)"
	@gatesyn tools/synth.tcl out=$(SYNTH_DIR) threads=$(THREADS) sdc=constraints/func.sdc \
	  $(addprefix param=,$(SYNTH_PARAMS)) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

# Layout and simulation
PNR_RUN = laypnr -exit -no_init -no_splash -threads $(THREADS)
SIM_RUN = poppy sim

# Equivalence of the layout netlist with the RTL
EQUIV_NETLIST ?= build/flow/3_place.v
EQUIV_DIR := build/equiv
EQUIV_WALL_S ?= 3600

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@THREADS=$(THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) LIB_DIR=$(ASAP7_LIB_DIR) \
	  tools/equiv/run.sh $(EQUIV_NETLIST) $(EQUIV_DIR) $(SYNTH_DIR)/stages $(RTL_FILES)

.PHONY: synth equiv
