# Scan chains and netlist simulations

-include tools/netsim.mk

SIM_RUN ?= $(error SIM_RUN comes from tools/tools.mk)
NETLIST_SIM_FLAGS ?=
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_SIM = --top $(DESIGN_TOP) --cells $(CELL_MODELS) --macros models --simulator "$(SIM_RUN) $(NETLIST_SIM_FLAGS)"

# Release 1.0 by default. Release 1.1 passes its own netlist, chain lists and output folder, for example
# SCAN_SIM_NETLIST=build/func_eco/flow/8_final.v SCAN_CHAINS=build/func_eco/flow/scan_chains.txt
# SCAN_FLOPS=build/func_eco/flow/scan_chain_flops.txt SCAN_OUT=build/func_eco/scan
SCAN_SIM_NETLIST ?= $(FLOW)/6_final.v
XCHECK_NETLIST ?= $(SCAN_SIM_NETLIST)
SCAN_CHAINS ?= $(FLOW)/scan_chains.txt
SCAN_FLOPS ?= $(FLOW)/scan_chain_flops.txt
SCAN_OUT ?= build/scan

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad

$(FLOW)/scan_chains.txt $(FLOW)/scan_chain_flops.txt: $(FLOW)/3_place.odb

# Shift a pattern through every chain of the netlist
scan-sim: $(SCAN_SIM_NETLIST) $(SCAN_CHAINS) $(SCAN_FLOPS)
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_SIM_NETLIST) --chains $(SCAN_CHAINS) \
	  --flops $(SCAN_FLOPS) --out $(SCAN_OUT)/shift $(NETLIST_SIM)

# Show that the shift check fails on a chain that skips one flop
scan-sim-bad: $(SCAN_SIM_NETLIST) $(SCAN_CHAINS) $(SCAN_FLOPS)
	mkdir -p $(SCAN_OUT)
	! $(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_SIM_NETLIST) --chains $(SCAN_CHAINS) \
	  --flops $(SCAN_FLOPS) --out $(SCAN_OUT)/shift_bad $(NETLIST_SIM) \
	  --case tests/cases/scan_broken_chain.txt | tee $(SCAN_OUT)/shift_bad.txt
	grep -q "^scan_shift_sim: chain 5 FAIL" $(SCAN_OUT)/shift_bad.txt
	grep -q "^scan_shift_sim: FAIL 1 of 16 chains wrong" $(SCAN_OUT)/shift_bad.txt
	@echo "scan-sim-bad: the shift check failed on the broken chain of $(SCAN_SIM_NETLIST), as it must"

# Reset from X and check the control outputs
xcheck: $(XCHECK_NETLIST)
	$(PYTHON) scripts/xcheck_sim.py --netlist $(XCHECK_NETLIST) --out $(SCAN_OUT)/xcheck $(NETLIST_SIM)

# Show that the X check fails with the pclk reset left open
xcheck-bad: $(XCHECK_NETLIST)
	mkdir -p $(SCAN_OUT)
	! $(PYTHON) scripts/xcheck_sim.py --netlist $(XCHECK_NETLIST) --out $(SCAN_OUT)/xcheck_bad $(NETLIST_SIM) \
	  --case tests/cases/xcheck_reset_open.txt | tee $(SCAN_OUT)/xcheck_bad.txt
	grep -q "^xcheck_sim: pipe_tx_elec_idle FAIL" $(SCAN_OUT)/xcheck_bad.txt
	grep -q "^xcheck_sim: FAIL" $(SCAN_OUT)/xcheck_bad.txt
	@echo "xcheck-bad: the X check failed on $(XCHECK_NETLIST) with the pclk reset open, as it must"

# Place again when the stitching changes
$(FLOW)/3_place.odb: flow/scan_stitch.tcl
