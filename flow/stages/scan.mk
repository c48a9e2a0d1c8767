# Scan chains and netlist simulations

-include tools/netsim.mk

SIM_RUN ?= $(error SIM_RUN comes from tools/tools.mk)
NETLIST_SIM_FLAGS ?=
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_BUILD := build/scan
SCAN_SIM_NETLIST ?= $(FLOW)/3_place.v
XCHECK_NETLIST ?= $(FLOW)/3_place.v
NETLIST_SIM = --cells $(CELL_MODELS) --macros models --simulator "$(SIM_RUN) $(NETLIST_SIM_FLAGS)"

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad

$(FLOW)/scan_chains.txt $(FLOW)/scan_chain_flops.txt: $(FLOW)/3_place.odb

# Shift a pattern through every chain of the placed netlist
scan-sim: $(SCAN_SIM_NETLIST) $(FLOW)/scan_chains.txt
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_SIM_NETLIST) --chains $(FLOW)/scan_chains.txt \
	  --flops $(FLOW)/scan_chain_flops.txt --out $(SCAN_BUILD)/shift $(NETLIST_SIM)

# Show that the shift check fails on a chain that skips one flop
scan-sim-bad: $(SCAN_SIM_NETLIST) $(FLOW)/scan_chains.txt
	mkdir -p $(SCAN_BUILD)
	! $(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_SIM_NETLIST) --chains $(FLOW)/scan_chains.txt \
	  --flops $(FLOW)/scan_chain_flops.txt --out $(SCAN_BUILD)/shift_bad $(NETLIST_SIM) \
	  --case tests/cases/scan_broken_chain.txt | tee $(SCAN_BUILD)/shift_bad.txt
	grep -q "^scan_shift_sim: chain 5 FAIL" $(SCAN_BUILD)/shift_bad.txt
	grep -q "^scan_shift_sim: FAIL 1 of 16 chains wrong" $(SCAN_BUILD)/shift_bad.txt
	@echo "scan-sim-bad: the shift check failed on the broken chain, as it must"

# Reset from X and check the control outputs
xcheck: $(XCHECK_NETLIST)
	$(PYTHON) scripts/xcheck_sim.py --netlist $(XCHECK_NETLIST) --out $(SCAN_BUILD)/xcheck $(NETLIST_SIM)

# Show that the X check fails with the pclk reset left open
xcheck-bad: $(XCHECK_NETLIST)
	mkdir -p $(SCAN_BUILD)
	! $(PYTHON) scripts/xcheck_sim.py --netlist $(XCHECK_NETLIST) --out $(SCAN_BUILD)/xcheck_bad $(NETLIST_SIM) \
	  --case tests/cases/xcheck_reset_open.txt | tee $(SCAN_BUILD)/xcheck_bad.txt
	grep -q "^xcheck_sim: pipe_tx_elec_idle FAIL" $(SCAN_BUILD)/xcheck_bad.txt
	grep -q "^xcheck_sim: FAIL" $(SCAN_BUILD)/xcheck_bad.txt
	@echo "xcheck-bad: the X check failed with the pclk reset open, as it must"

# Place again when the stitching changes
$(FLOW)/3_place.odb: flow/scan_stitch.tcl
