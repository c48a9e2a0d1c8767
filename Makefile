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
IMAGE_CONVERT ?= convert

FLOW := build/flow
SETTINGS := flow/settings.tcl

export SYNTH_NETLIST SDC_FILE THREADS
export BUILD_DIR := $(abspath $(FLOW))

.PHONY: floorplan pdn scan place picture check-floorplan check-floorplan-bad check-place-bad flow-clean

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

# Write the bump feed points for sign-off's IR check (committed as signoff/ingot_rtmr.bumps.toml)
.PHONY: bumps
bumps: $(FLOW)/2_pdn.odb flow/bumps.tcl
	$(PNR_RUN) flow/bumps.tcl 2>&1 | tee $(FLOW)/logs/2_bumps.log

$(FLOW)/2_scan.odb: $(FLOW)/2_pdn.odb flow/scan_swap.tcl $(SETTINGS)
	$(PNR_RUN) flow/scan_swap.tcl 2>&1 | tee $(FLOW)/logs/2_scan.log

$(FLOW)/3_place.odb: $(FLOW)/2_scan.odb flow/place.tcl $(SETTINGS) $(SDC_FILE)
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(FLOW)/logs/3_place.log

$(FLOW)/3_place.def $(FLOW)/3_place.v: $(FLOW)/3_place.odb

# Draw the routed layout with the open tools
doc/layout.png: $(FLOW)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/picture.tcl 2>&1 | tee $(FLOW)/logs/picture.log
	$(IMAGE_CONVERT) $(FLOW)/6_final.png -resize 50% -colors 32 -strip PNG8:$@

check-floorplan: $(FLOW)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW)/3_place.def --netlist $(SYNTH_NETLIST) --top $(DESIGN_TOP) \
	  $(addprefix --settings ,$(SETTINGS))

# Show that the check fails on a broken floorplan (a macro in R90, a PIPE pin on the east edge)
check-floorplan-bad:
	@mkdir -p $(FLOW)
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
	    --netlist tests/cases/floorplan_bad.v $(addprefix --settings ,$(SETTINGS)) > $(FLOW)/check_floorplan_bad.txt; then \
	  cat $(FLOW)/check_floorplan_bad.txt; echo "check-floorplan-bad: the check passed a broken floorplan"; exit 1; \
	fi
	@cat $(FLOW)/check_floorplan_bad.txt
	grep -q "^FAIL macro orientation: .* W$$" $(FLOW)/check_floorplan_bad.txt
	grep -q "^FAIL pin sides: .*pipe_rx_data\[0\] on east" $(FLOW)/check_floorplan_bad.txt
	@echo "check-floorplan-bad: the check failed on the R90 macro and the misplaced pin, as it must"

# Show that placement stops on a macro on its side, a floating supply strap, a constraint that matches nothing and
# outputs left without a delay
BAD := $(abspath $(FLOW))/bad
check-place-bad: $(FLOW)/2_scan.odb
	mkdir -p $(BAD)/layout $(BAD)/constraints
	BAD_DIR=$(BAD)/layout $(PNR_RUN) flow/test_break_layout.tcl > $(BAD)/break_layout.log 2>&1
	! BUILD_DIR=$(BAD)/layout $(PNR_RUN) flow/place.tcl > $(BAD)/layout/place.log 2>&1
	grep "FAIL macro .* stands in R90" $(BAD)/layout/place.log
	grep "FAIL check_power_grid VDD" $(BAD)/layout/place.log
	cp $(FLOW)/2_scan.odb $(BAD)/constraints/2_scan.odb
	! BUILD_DIR=$(BAD)/constraints SDC_FILE=tests/cases/place_unmatched.sdc $(PNR_RUN) flow/place.tcl \
	  > $(BAD)/constraints/place.log 2>&1
	grep "FAIL constraints: .*not found" $(BAD)/constraints/place.log
	grep -m 1 "FAIL check_setup: unconstrained endpoint" $(BAD)/constraints/place.log
	@echo "check-place-bad: placement stopped on each broken input, as it must"

flow-clean:
	rm -rf $(FLOW)

# Later stages and project checks, one include each
-include flow/stages/*.mk

# Rebuild every release that is laid out from RTL, from the checkout to GDS and the views, and sign each one off:
# the repaired parts, releases 1.3 and 2.2, first, then releases 1.0, 2.0 and 2.1. Each release runs its sign-off
# configuration and the project's checks on its own layout. Every step runs before the target fails, so one pass
# shows every miss. SIGNOFF_FLAGS, D48_SIGNOFF_FLAGS, D48_POWER_SIGNOFF_FLAGS, REPAIR_SIGNOFF_FLAGS and
# D48_REPAIR_SIGNOFF_FLAGS pass --record or --release to the sign-off of releases 1.0, 2.0, 2.1, 1.3 and 2.2.
# The ECOs of releases 1.1 and 1.2 (make func-eco-signoff and trunk-eco-signoff) stay in the tree but are not run,
# because release 1.3 lays out their function and the trunk rule from RTL.
SIGNOFF_FLAGS ?=

.PHONY: signoff release-signoff release-checks

signoff:
	status=0; \
	$(MAKE) repair-signoff || status=1; \
	$(MAKE) d48-repair-signoff || status=1; \
	$(MAKE) release-signoff || status=1; \
	$(MAKE) d48-signoff || status=1; \
	$(MAKE) d48-def-released || status=1; \
	$(MAKE) d48-power-signoff || status=1; \
	exit $$status

release-signoff: handoff
	status=0; \
	signoff run signoff/ingot_rtmr.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) release-checks || status=1; \
	exit $$status

# The project's checks on release 1.0's layout. The clock figures read the extracted parasitics of the final layout.
# The extraction rules have one corner, so the slow corner's SPEF serves all three.
release-checks: handoff
	status=0; \
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW)/6_final.v || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(abspath $(FLOW))/6_final.odb CLOCK_SPEF=$(abspath $(VIEW_DIR))/6_final_ss.spef \
	  || status=1; \
	$(MAKE) scan-sim xcheck SCAN_SIM_NETLIST=$(FLOW)/6_final.v XCHECK_NETLIST=$(FLOW)/6_final.v || status=1; \
	$(MAKE) views-readback || status=1; \
	$(MAKE) project-checks || status=1; \
	exit $$status
