# Ingot-RTMR build

-include tools/tools.mk

.DELETE_ON_ERROR:

SHELL := bash
.SHELLFLAGS := -o pipefail -c

SYNTH_NETLIST ?= build/synth/ingot_rtmr.v
SDC_FILE ?= constraints/func.sdc
THREADS ?= 4
PNR_RUN ?= $(error PNR_RUN comes from tools/tools.mk)
OPENROAD ?= openroad
PYTHON ?= python3

FLOW := build/flow
SETTINGS := flow/settings.tcl

export SYNTH_NETLIST SDC_FILE THREADS
export BUILD_DIR := $(abspath $(FLOW))

.PHONY: floorplan pdn scan place picture check-floorplan check-floorplan-bad flow-clean

floorplan: $(FLOW)/1_floorplan.odb
pdn: $(FLOW)/2_pdn.odb
scan: $(FLOW)/2_scan.odb
place: $(FLOW)/3_place.odb
picture: doc/layout.png

$(FLOW)/1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(SETTINGS)
	mkdir -p $(FLOW)/logs
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(FLOW)/logs/1_floorplan.log

$(FLOW)/2_pdn.odb: $(FLOW)/1_floorplan.odb flow/pdn.tcl $(SETTINGS)
	$(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(FLOW)/logs/2_pdn.log

$(FLOW)/2_scan.odb: $(FLOW)/2_pdn.odb flow/scan_swap.tcl $(SETTINGS)
	$(PNR_RUN) flow/scan_swap.tcl 2>&1 | tee $(FLOW)/logs/2_scan.log

$(FLOW)/3_place.odb: $(FLOW)/2_scan.odb flow/place.tcl $(SETTINGS) $(SDC_FILE)
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(FLOW)/logs/3_place.log

$(FLOW)/3_place.def $(FLOW)/3_place.v: $(FLOW)/3_place.odb

# Draw the placed layout with the open tools
doc/layout.png: $(FLOW)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/picture.tcl 2>&1 | tee $(FLOW)/logs/picture.log

check-floorplan: $(FLOW)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW)/3_place.def --netlist $(SYNTH_NETLIST) --settings $(SETTINGS)

# Show that the check fails on a broken floorplan
check-floorplan-bad:
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
	    --netlist tests/cases/floorplan_bad.v --settings $(SETTINGS); then \
	  echo "check-floorplan-bad: the check passed a broken floorplan"; exit 1; \
	else \
	  echo "check-floorplan-bad: the check failed on the broken floorplan, as it must"; \
	fi

flow-clean:
	rm -rf $(FLOW)
