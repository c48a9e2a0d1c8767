# Functional ECO of release 1.1: patched RTL and testbench, layout on release 1.0's database

FUNC_ECO := build/func_eco
FUNC_ECO_RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")
FUNC_ECO_TB_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/design.json'))['bench']['files']))")

.PHONY: func-eco-sources

func-eco-sources: $(FUNC_ECO)/rtl.stamp $(FUNC_ECO)/tb.stamp

# Apply each patch to a fresh copy, so that rtl/ and tb/ stay as released
$(FUNC_ECO)/rtl.stamp: $(wildcard rtl/*.sv) eco/rtl.patch
	rm -rf $(FUNC_ECO)/rtl
	mkdir -p $(FUNC_ECO)
	cp -r rtl $(FUNC_ECO)/rtl
	patch -p1 -s -d $(FUNC_ECO) --no-backup-if-mismatch < eco/rtl.patch
	touch $@

$(FUNC_ECO)/tb.stamp: $(wildcard tb/*.sv) $(wildcard eco/tb.patch)
	rm -rf $(FUNC_ECO)/tb
	mkdir -p $(FUNC_ECO)
	cp -r tb $(FUNC_ECO)/tb
	if [ -f eco/tb.patch ]; then patch -p1 -s -d $(FUNC_ECO) --no-backup-if-mismatch < eco/tb.patch; fi
	touch $@

$(FUNC_ECO_RTL_FILES): $(FUNC_ECO)/rtl.stamp
$(FUNC_ECO_TB_FILES): $(FUNC_ECO)/tb.stamp

# Layout of the ECO, one database a step, from release 1.0's final database
FUNC_ECO_FLOW := $(FUNC_ECO)/flow
FUNC_ECO_RUN = BUILD_DIR=$(abspath $(FUNC_ECO_FLOW)) FUNC_ECO_SOURCE=$(abspath $(FLOW))/6_final.odb $(PNR_RUN)

.PHONY: func-eco-cells

func-eco-cells: $(FUNC_ECO_FLOW)/7_cells.odb

$(FUNC_ECO_FLOW)/eco_cones.tcl: $(FUNC_ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) eco/cones.py
	mkdir -p $(FUNC_ECO_FLOW)/logs
	$(PYTHON) eco/cones.py --released $(SYNTH_NETLIST) --patched $(FUNC_ECO_SYNTH_NETLIST) --out $@

$(FUNC_ECO_FLOW)/7_cells.odb: $(FLOW)/6_final.odb $(FUNC_ECO_FLOW)/eco_cones.tcl eco/add_cells.tcl $(SETTINGS)
	$(FUNC_ECO_RUN) eco/add_cells.tcl 2>&1 | tee $(FUNC_ECO_FLOW)/logs/7_cells.log

$(FUNC_ECO_FLOW)/7_repair_func.odb: $(FUNC_ECO_FLOW)/7_cells.odb eco/repair.tcl $(ROUTE_DEPS)
	FUNC_ECO_ROUND=func $(FUNC_ECO_RUN) eco/repair.tcl 2>&1 | tee $(FUNC_ECO_FLOW)/logs/7_repair_func.log

$(FUNC_ECO_FLOW)/7_repair.odb: $(FUNC_ECO_FLOW)/7_repair_func.odb constraints/shift.sdc
	FUNC_ECO_ROUND=shift $(FUNC_ECO_RUN) eco/repair.tcl 2>&1 | tee $(FUNC_ECO_FLOW)/logs/7_repair_shift.log

$(FUNC_ECO_FLOW)/8_final.odb: $(FUNC_ECO_FLOW)/7_repair.odb eco/finish.tcl $(SETTINGS)
	$(FUNC_ECO_RUN) eco/finish.tcl 2>&1 | tee $(FUNC_ECO_FLOW)/logs/8_final.log

$(FUNC_ECO_FLOW)/8_final.def $(FUNC_ECO_FLOW)/8_final.v: $(FUNC_ECO_FLOW)/8_final.odb

# Stream the ECO's final DEF with the kit's cell layouts
$(FUNC_ECO_FLOW)/8_final.gds: $(FUNC_ECO_FLOW)/8_final.odb $(FUNC_ECO_FLOW)/8_final.def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(FUNC_ECO_FLOW)/8_final.def --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach tag,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  $(foreach tag,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ 2>&1 | tee $(FUNC_ECO_FLOW)/logs/8_gds.log

.PHONY: func-eco-layout func-eco-gds
func-eco-layout: $(FUNC_ECO_FLOW)/8_final.odb
func-eco-gds: $(FUNC_ECO_FLOW)/8_final.gds

# Sign off release 1.1: the ECO's configuration, the equivalence proof and the project's checks on the ECO layout.
# Every step runs before the target fails. FUNC_ECO_SIGNOFF_FLAGS passes --record or --release to the sign-off.
FUNC_ECO_SIGNOFF_FLAGS ?=
FUNC_ECO_CHECKS := $(FUNC_ECO)/checks

.PHONY: func-eco-signoff func-eco-checks

func-eco-signoff: func-eco-sources func-eco-gds func-eco-views
	status=0; \
	signoff run signoff/ingot_rtmr_eco.toml $(FUNC_ECO_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) func-eco-equiv || status=1; \
	$(MAKE) func-eco-checks || status=1; \
	exit $$status

func-eco-checks: $(FUNC_ECO_FLOW)/8_final.odb
	status=0; \
	$(MAKE) clock-report CLOCK_DB=$(abspath $(FUNC_ECO_FLOW))/8_final.odb \
	  CLOCK_SPEF=$(abspath $(FUNC_ECO_FLOW))/views/8_final_ss.spef CLOCK_REPORTS=$(FUNC_ECO_FLOW)/reports || status=1; \
	$(MAKE) scan-sim xcheck SCAN_SIM_NETLIST=$(FUNC_ECO_FLOW)/8_final.v SCAN_CHAINS=$(FUNC_ECO_FLOW)/scan_chains.txt \
	  SCAN_FLOPS=$(FUNC_ECO_FLOW)/scan_chain_flops.txt SCAN_OUT=$(FUNC_ECO)/scan || status=1; \
	$(MAKE) func-eco-views-readback || status=1; \
	$(MAKE) project-checks CHECKS=$(FUNC_ECO_CHECKS) VT_MIX_DESIGN=$(FUNC_ECO_FLOW)/8_final.v \
	  OUTLINE_DEF=$(FUNC_ECO_FLOW)/8_final.def OUTLINE_NETLIST=$(FUNC_ECO_SYNTH_NETLIST) \
	  POWER_NETLIST=$(FUNC_ECO_FLOW)/8_final.v POWER_DEF=$(FUNC_ECO_FLOW)/8_final.def POWER_BENCH=$(FUNC_ECO)/tb || status=1; \
	exit $$status

# Views of release 1.1, written by the view rules from the ECO's final database
FUNC_ECO_VIEWS := VIEW_SOURCE=$(FUNC_ECO_FLOW)/8_final.odb VIEW_DIR=$(FUNC_ECO_FLOW)/views VIEW_RELEASE=views/release_1.1

.PHONY: func-eco-views func-eco-release-views func-eco-views-readback

func-eco-views: $(FUNC_ECO_FLOW)/8_final.odb
	$(MAKE) views $(FUNC_ECO_VIEWS)

func-eco-release-views: func-eco-views
	$(MAKE) release-views $(FUNC_ECO_VIEWS)

func-eco-views-readback: func-eco-views
	$(MAKE) views-readback $(FUNC_ECO_VIEWS)
