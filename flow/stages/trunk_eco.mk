# Trunk rule ECO of release 1.2: a spacing rule on the core_clk trunk, metal only, on release 1.1's final database

TRUNK_ECO ?= build/trunk_eco
TRUNK_ECO_FLOW := $(TRUNK_ECO)/flow
TRUNK_SPACING ?= 0.096
TRUNK_ECO_RUN = BUILD_DIR=$(abspath $(TRUNK_ECO_FLOW)) TRUNK_ECO_SOURCE=$(abspath $(FUNC_ECO_FLOW))/8_final.odb \
  TRUNK_SPACING=$(TRUNK_SPACING) $(PNR_RUN)

# Release 1.1's extraction; the extraction rules have one corner, so the slow corner's file serves all three
TRUNK_START_SPEF := $(FUNC_ECO_FLOW)/views/8_final_ss.spef

TRUNK_JUDGE_CORNERS := ss tt ff
TRUNK_JUDGE_MODES := func shift
TRUNK_JUDGE_CASES := $(foreach mode,$(TRUNK_JUDGE_MODES),$(foreach corner,$(TRUNK_JUDGE_CORNERS),$(mode)_$(corner)))
TRUNK_JUDGE_GLOBAL := $(foreach case,$(TRUNK_JUDGE_CASES),$(TRUNK_ECO_FLOW)/reports/trunk_judge_$(case).txt)
TRUNK_JUDGE_START := $(foreach case,$(TRUNK_JUDGE_CASES),$(TRUNK_ECO_FLOW)/reports/trunk_start_$(case).txt)
TRUNK_JUDGE_PLAIN := $(foreach case,$(TRUNK_JUDGE_CASES),$(TRUNK_ECO_FLOW)/reports/trunk_plain_$(case).txt)
TRUNK_JUDGE_FINAL := $(foreach case,$(TRUNK_JUDGE_CASES),$(TRUNK_ECO_FLOW)/reports/trunk_final_$(case).txt)

.PHONY: trunk-eco-global trunk-eco-judge trunk-eco-route trunk-eco-final-judge trunk-eco-layout trunk-eco-gds

trunk-eco-global: $(TRUNK_ECO_FLOW)/9_trunk_global.odb
trunk-eco-judge: $(TRUNK_ECO_FLOW)/reports/trunk_judge.txt
trunk-eco-route: $(TRUNK_ECO_FLOW)/9_trunk_route.odb
trunk-eco-final-judge: $(TRUNK_ECO_FLOW)/reports/trunk_final.txt
trunk-eco-layout: $(TRUNK_ECO_FLOW)/9_final.odb
trunk-eco-gds: $(TRUNK_ECO_FLOW)/9_final.gds

# Give the trunk its rule and route it globally again
$(TRUNK_ECO_FLOW)/9_trunk_global.odb: $(FUNC_ECO_FLOW)/8_final.odb eco/trunk_rule.tcl $(SETTINGS)
	mkdir -p $(TRUNK_ECO_FLOW)/logs
	TRUNK_ECO_STEP=global $(TRUNK_ECO_RUN) eco/trunk_rule.tcl 2>&1 | tee $(TRUNK_ECO_FLOW)/logs/9_trunk_global.log

$(TRUNK_ECO_FLOW)/trunk_ruled_nets.txt: $(TRUNK_ECO_FLOW)/9_trunk_global.odb

# Route the same nets globally without a rule, the baseline of the judgement
$(TRUNK_ECO_FLOW)/9_trunk_plain.odb: $(TRUNK_ECO_FLOW)/9_trunk_global.odb eco/trunk_rule.tcl
	TRUNK_ECO_STEP=plain $(TRUNK_ECO_RUN) eco/trunk_rule.tcl 2>&1 | tee $(TRUNK_ECO_FLOW)/logs/9_trunk_plain.log

# Time a layout at one corner and mode: the stem names the figures, the mode and the corner
TRUNK_JUDGE_RUN = mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
  TRUNK_JUDGE_MODE=$$mode TRUNK_JUDGE_CORNER=$$corner TRUNK_JUDGE_FIGURES=$(abspath $@)

# Judge the rule on the global routes, one session a corner and mode. The ruled nets are timed from their global
# routes, with and without the rule, and every other net from release 1.1's extraction.
$(TRUNK_ECO_FLOW)/reports/trunk_judge_%.txt: $(TRUNK_ECO_FLOW)/9_trunk_global.odb eco/trunk_judge.tcl $(TRUNK_START_SPEF) \
    constraints/func.sdc constraints/shift.sdc
	$(TRUNK_JUDGE_RUN) TRUNK_JUDGE_SOURCE_SPEF=$(abspath $(TRUNK_START_SPEF)) \
	  $(TRUNK_ECO_RUN) eco/trunk_judge.tcl > $(TRUNK_ECO_FLOW)/logs/trunk_judge_$*.log 2>&1 \
	  || { tail -20 $(TRUNK_ECO_FLOW)/logs/trunk_judge_$*.log; exit 1; }

$(TRUNK_ECO_FLOW)/reports/trunk_plain_%.txt: $(TRUNK_ECO_FLOW)/9_trunk_plain.odb eco/trunk_judge.tcl $(TRUNK_START_SPEF) \
    constraints/func.sdc constraints/shift.sdc
	$(TRUNK_JUDGE_RUN) TRUNK_JUDGE_SOURCE_SPEF=$(abspath $(TRUNK_START_SPEF)) \
	  TRUNK_JUDGE_DB=$(abspath $(TRUNK_ECO_FLOW))/9_trunk_plain.odb \
	  $(TRUNK_ECO_RUN) eco/trunk_judge.tcl > $(TRUNK_ECO_FLOW)/logs/trunk_plain_$*.log 2>&1 \
	  || { tail -20 $(TRUNK_ECO_FLOW)/logs/trunk_plain_$*.log; exit 1; }

$(TRUNK_ECO_FLOW)/reports/trunk_start_%.txt: $(FUNC_ECO_FLOW)/8_final.odb eco/trunk_judge.tcl $(TRUNK_START_SPEF) \
    constraints/func.sdc constraints/shift.sdc
	mkdir -p $(TRUNK_ECO_FLOW)/logs $(TRUNK_ECO_FLOW)/reports
	$(TRUNK_JUDGE_RUN) TRUNK_JUDGE_DB=$(abspath $(FUNC_ECO_FLOW))/8_final.odb TRUNK_JUDGE_SPEF=$(abspath $(TRUNK_START_SPEF)) \
	  $(TRUNK_ECO_RUN) eco/trunk_judge.tcl > $(TRUNK_ECO_FLOW)/logs/trunk_start_$*.log 2>&1 \
	  || { tail -20 $(TRUNK_ECO_FLOW)/logs/trunk_start_$*.log; exit 1; }

# Stop before detailed routing if hold would fail or a gate would leave its limits
$(TRUNK_ECO_FLOW)/reports/trunk_judge.txt: $(TRUNK_JUDGE_GLOBAL) $(TRUNK_JUDGE_PLAIN) $(TRUNK_JUDGE_START) eco/trunk_table.py
	$(PYTHON) eco/trunk_table.py --dir $(TRUNK_ECO_FLOW)/reports --before trunk_start --baseline trunk_plain \
	  --after trunk_judge --label "global routes" --out $@

# Route the ruled nets in detail once the judgement passes
$(TRUNK_ECO_FLOW)/9_trunk_route.odb: $(TRUNK_ECO_FLOW)/9_trunk_global.odb $(TRUNK_ECO_FLOW)/reports/trunk_judge.txt \
    eco/trunk_rule.tcl
	TRUNK_ECO_STEP=route $(TRUNK_ECO_RUN) eco/trunk_rule.tcl 2>&1 | tee $(TRUNK_ECO_FLOW)/logs/9_trunk_route.log

$(TRUNK_ECO_FLOW)/9_trunk_route.def: $(TRUNK_ECO_FLOW)/9_trunk_route.odb

# Extract the routed wires as sign-off does, and judge them again before the final database is written
$(TRUNK_ECO_FLOW)/9_trunk_route.spef: $(TRUNK_ECO_FLOW)/9_trunk_route.def flow/extract.tcl
	EXTRACT_DEF=$(abspath $<) EXTRACT_SPEF=$(abspath $@) $(OPENROAD) -no_splash -no_init -exit -threads 1 flow/extract.tcl \
	  > $(TRUNK_ECO_FLOW)/logs/9_trunk_route_extract.log 2>&1 || { tail -20 $(TRUNK_ECO_FLOW)/logs/9_trunk_route_extract.log; exit 1; }

$(TRUNK_ECO_FLOW)/reports/trunk_final_%.txt: $(TRUNK_ECO_FLOW)/9_trunk_route.spef eco/trunk_judge.tcl
	$(TRUNK_JUDGE_RUN) TRUNK_JUDGE_DB=$(abspath $(TRUNK_ECO_FLOW))/9_trunk_route.odb \
	  TRUNK_JUDGE_SPEF=$(abspath $(TRUNK_ECO_FLOW))/9_trunk_route.spef \
	  $(TRUNK_ECO_RUN) eco/trunk_judge.tcl > $(TRUNK_ECO_FLOW)/logs/trunk_final_$*.log 2>&1 \
	  || { tail -20 $(TRUNK_ECO_FLOW)/logs/trunk_final_$*.log; exit 1; }

$(TRUNK_ECO_FLOW)/reports/trunk_final.txt: $(TRUNK_JUDGE_FINAL) $(TRUNK_JUDGE_START) eco/trunk_table.py
	$(PYTHON) eco/trunk_table.py --dir $(TRUNK_ECO_FLOW)/reports --before trunk_start --after trunk_final \
	  --label "the routed wires' extraction" --out $@

$(TRUNK_ECO_FLOW)/9_final.odb: $(TRUNK_ECO_FLOW)/9_trunk_route.odb $(TRUNK_ECO_FLOW)/reports/trunk_final.txt
	TRUNK_ECO_STEP=finish $(TRUNK_ECO_RUN) eco/trunk_rule.tcl 2>&1 | tee $(TRUNK_ECO_FLOW)/logs/9_final.log

$(TRUNK_ECO_FLOW)/9_final.def $(TRUNK_ECO_FLOW)/9_final.v: $(TRUNK_ECO_FLOW)/9_final.odb

# Stream the final DEF with the kit's cell layouts
$(TRUNK_ECO_FLOW)/9_final.gds: $(TRUNK_ECO_FLOW)/9_final.odb $(TRUNK_ECO_FLOW)/9_final.def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(TRUNK_ECO_FLOW)/9_final.def --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach tag,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  $(foreach tag,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ 2>&1 | tee $(TRUNK_ECO_FLOW)/logs/9_gds.log

# Views of release 1.2, written by the view rules from the ECO's final database
# The shift models take the flow's timing of every scan port and output (VIEW_SHIFT_PORTS=flow), so that no port
# reads better than the flow; releases 1.0 and 1.1 keep their models as released.
TRUNK_ECO_VIEWS := VIEW_SOURCE=$(TRUNK_ECO_FLOW)/9_final.odb VIEW_DIR=$(TRUNK_ECO_FLOW)/views \
  VIEW_RELEASE=views/release_1.2 VIEW_SHIFT_PORTS=flow

.PHONY: trunk-eco-views trunk-eco-release-views trunk-eco-views-readback

trunk-eco-views: $(TRUNK_ECO_FLOW)/9_final.odb
	$(MAKE) views $(TRUNK_ECO_VIEWS)

trunk-eco-release-views: trunk-eco-views
	$(MAKE) release-views $(TRUNK_ECO_VIEWS)

trunk-eco-views-readback: trunk-eco-views
	$(MAKE) views-readback $(TRUNK_ECO_VIEWS)


# Sign off release 1.2: the ECO's configuration, the equivalence proof and the project's checks on the ECO layout.
# Every step runs before the target fails. TRUNK_ECO_SIGNOFF_FLAGS passes --record or --release to the sign-off.
TRUNK_ECO_SIGNOFF_FLAGS ?=
TRUNK_ECO_CHECKS := $(TRUNK_ECO)/checks

.PHONY: trunk-eco-signoff trunk-eco-checks

trunk-eco-signoff: func-eco-sources trunk-eco-gds trunk-eco-views
	status=0; \
	signoff run signoff/ingot_rtmr_trunk.toml $(TRUNK_ECO_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) trunk-eco-checks || status=1; \
	exit $$status

trunk-eco-checks: $(TRUNK_ECO_FLOW)/9_final.odb
	status=0; \
	cmp $(FUNC_ECO_FLOW)/8_final.v $(TRUNK_ECO_FLOW)/9_final.v && echo "trunk-eco-checks: the netlist is release 1.1's" \
	  || status=1; \
	$(MAKE) func-eco-equiv FUNC_ECO_EQUIV_NETLIST=$(TRUNK_ECO_FLOW)/9_final.v || status=1; \
	$(MAKE) trunk-eco-route-log TRUNK_ROUTE_LOG=$(TRUNK_ECO_FLOW)/logs/9_trunk_route.log || status=1; \
	$(MAKE) trunk-check TRUNK_CHECK_DB=$(abspath $(TRUNK_ECO_FLOW))/9_final.odb TRUNK_CHECK_DIR=$(TRUNK_ECO_CHECKS)/trunk \
	  || status=1; \
	$(MAKE) trunk-eco-views || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(abspath $(TRUNK_ECO_FLOW))/9_final.odb \
	  CLOCK_SPEF=$(abspath $(TRUNK_ECO_FLOW))/views/9_final_ss.spef CLOCK_REPORTS=$(TRUNK_ECO_FLOW)/reports || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(abspath $(FUNC_ECO_FLOW))/8_final.odb \
	  CLOCK_SPEF=$(abspath $(TRUNK_START_SPEF)) CLOCK_REPORTS=$(TRUNK_ECO_FLOW)/reports/release_1.1 || status=1; \
	$(PYTHON) scripts/clock_compare.py --before $(TRUNK_ECO_FLOW)/reports/release_1.1 --after $(TRUNK_ECO_FLOW)/reports \
	  --out $(TRUNK_ECO_FLOW)/reports/clock_compare.txt || status=1; \
	$(MAKE) scan-sim xcheck SCAN_SIM_NETLIST=$(TRUNK_ECO_FLOW)/9_final.v SCAN_CHAINS=$(FUNC_ECO_FLOW)/scan_chains.txt \
	  SCAN_FLOPS=$(FUNC_ECO_FLOW)/scan_chain_flops.txt SCAN_OUT=$(TRUNK_ECO)/scan || status=1; \
	$(MAKE) trunk-eco-views-readback || status=1; \
	$(MAKE) shift-model-check $(TRUNK_ECO_VIEWS) || status=1; \
	$(MAKE) project-checks CHECKS=$(TRUNK_ECO_CHECKS) VT_MIX_DESIGN=$(TRUNK_ECO_FLOW)/9_final.v \
	  OUTLINE_DEF=$(TRUNK_ECO_FLOW)/9_final.def OUTLINE_NETLIST=$(FUNC_ECO_SYNTH_NETLIST) \
	  POWER_NETLIST=$(TRUNK_ECO_FLOW)/9_final.v POWER_DEF=$(TRUNK_ECO_FLOW)/9_final.def POWER_BENCH=$(FUNC_ECO)/tb \
	  || status=1; \
	exit $$status
