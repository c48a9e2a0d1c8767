# Routing, ECO, fill, GDS and hand-off views

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
# The kit has no GDS for the fakeram or fakeregfile macros, so both stay black boxes with their LEF pins.
GDS_ALLOW_EMPTY ?= fake*
ROUTE_DEPS := flow/corners.tcl flow/extract.tcl $(SETTINGS) $(SDC_FILE)

# Views of one layout
# Release 1.0's by default. Another release gives its layout, view folder and release folder, for example
# VIEW_SOURCE=build/func_eco/flow/8_final.odb VIEW_DIR=build/func_eco/flow/views VIEW_RELEASE=views/release_1.1.
# Reports and logs go beside the view folder, and the DEF and netlist beside the layout.
VIEW_SOURCE ?= $(FLOW)/6_final.odb
VIEW_DIR ?= $(FLOW)/views
VIEW_RELEASE ?= views
VIEW_STAGE := $(basename $(notdir $(VIEW_SOURCE)))
VIEW_LAYOUT := $(basename $(VIEW_SOURCE))
VIEW_FLOW := $(patsubst %/,%,$(dir $(VIEW_DIR)))
export VIEW_SOURCE VIEW_DIR VIEW_RELEASE

VIEW_CORNERS := ss tt ff
SHIFT_VIEW_CORNERS := ss ff
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(VIEW_STAGE)_$(corner).spef \
                $(VIEW_DIR)/$(DESIGN_TOP)_$(corner).lib $(VIEW_FLOW)/reports/$(VIEW_STAGE)_shift_$(corner)_slack.txt) \
              $(foreach corner,$(SHIFT_VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_shift_$(corner).lib) \
              $(VIEW_DIR)/$(DESIGN_TOP).lef $(VIEW_DIR)/$(VIEW_STAGE)_func.sdc $(VIEW_DIR)/$(VIEW_STAGE)_shift.sdc \
              $(VIEW_LAYOUT).v

RELEASE_VIEWS := $(VIEW_RELEASE)/$(DESIGN_TOP).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_RELEASE)/$(DESIGN_TOP)_$(corner).lib) \
  $(foreach corner,$(SHIFT_VIEW_CORNERS),$(VIEW_RELEASE)/$(DESIGN_TOP)_shift_$(corner).lib)

READBACK_REPORTS := $(VIEW_FLOW)/reports/views_readback_lef.txt \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_FLOW)/reports/views_readback_lib_$(corner).txt) \
  $(foreach corner,$(SHIFT_VIEW_CORNERS),$(VIEW_FLOW)/reports/views_readback_shift_$(corner).txt)

.PHONY: route recover eco finish gds views handoff release-views views-readback check-views-bad check-route-bad

# The stage that the functional timing ECO starts from: the routed design, or the power recovery round on it
ECO_SOURCE ?= 5_route
export ECO_SOURCE

route: $(FLOW)/5_route.odb
recover: $(FLOW)/5_recover.odb
eco: $(FLOW)/5_eco.odb
finish: $(FLOW)/6_final.odb
gds: $(FLOW)/6_final.gds
views: $(VIEW_FILES)
handoff: gds views

$(FLOW)/5_route.odb: $(FLOW)/4_cts.odb flow/route.tcl flow/recover_keep.tcl $(ROUTE_DEPS)
	mkdir -p $(FLOW)/logs
	$(PNR_RUN) flow/route.tcl 2>&1 | tee $(FLOW)/logs/5_route.log

$(FLOW)/5_recover.odb: $(FLOW)/5_route.odb flow/eco.tcl flow/recover.tcl flow/recover_keep.tcl $(ROUTE_DEPS)
	ECO_MODE=recover $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(FLOW)/logs/5_recover.log

$(FLOW)/5_eco_func.odb: $(FLOW)/$(ECO_SOURCE).odb flow/eco.tcl $(ROUTE_DEPS)
	ECO_MODE=func $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(FLOW)/logs/5_eco_func.log

$(FLOW)/5_eco_func_again.odb: $(FLOW)/5_eco_func.odb
	ECO_MODE=func_again $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(FLOW)/logs/5_eco_func_again.log

$(FLOW)/5_eco.odb: $(FLOW)/5_eco_func_again.odb constraints/shift.sdc
	ECO_MODE=shift $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(FLOW)/logs/5_eco_shift.log

$(FLOW)/6_final.odb: $(FLOW)/5_eco.odb flow/finish.tcl $(SETTINGS)
	$(PNR_RUN) flow/finish.tcl 2>&1 | tee $(FLOW)/logs/6_final.log

$(FLOW)/5_route.def: $(FLOW)/5_route.odb
$(FLOW)/5_eco.def: $(FLOW)/5_eco.odb
$(FLOW)/6_final.def $(FLOW)/6_final.v: $(FLOW)/6_final.odb

# Stream the final DEF with the kit's cell layouts
$(FLOW)/6_final.gds: $(FLOW)/6_final.odb $(FLOW)/6_final.def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(FLOW)/6_final.def --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach tag,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  $(foreach tag,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ 2>&1 | tee $(FLOW)/logs/6_gds.log

# Write the views one corner a session
$(VIEW_DIR)/$(VIEW_STAGE)_%.spef: $(VIEW_SOURCE) $(VIEW_LAYOUT).def flow/views.tcl flow/corners.tcl flow/extract.tcl \
    constraints/func.sdc
	mkdir -p $(VIEW_DIR) $(VIEW_FLOW)/logs
	VIEW_CORNER=$* VIEW_KIND=func $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEW_FLOW)/logs/6_views_func_$*.log

$(VIEW_FLOW)/reports/$(VIEW_STAGE)_shift_%_slack.txt: $(VIEW_DIR)/$(VIEW_STAGE)_%.spef constraints/shift.sdc
	VIEW_CORNER=$* VIEW_KIND=shift $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEW_FLOW)/logs/6_views_shift_$*.log

$(VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(VIEW_DIR)/$(VIEW_STAGE)_%.spef
	VIEW_CORNER=$* VIEW_KIND=model $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEW_FLOW)/logs/6_views_model_$*.log

# Shift models whose ports read no better than the flow
# VIEW_SHIFT_PORTS=flow folds the flow's own timing of every scan port and output into the shift models, against
# budgets counted from VIEW_SHIFT_ARRIVAL (corner and ps pairs, for example "ss 412.1 ff 266.1") or else from the
# flow's own mean scan_clk arrival. Without it the models are written as in releases 1.0 and 1.1.
VIEW_SHIFT_PORTS ?=
VIEW_SHIFT_ARRIVAL ?=
SHIFT_PORTS_DEPS := $(if $(filter flow,$(VIEW_SHIFT_PORTS)),$(VIEW_DIR)/$(DESIGN_TOP).lef flow/shift_ports.tcl flow/budgets.tcl)
SHIFT_PORTS_TABLE = $(VIEW_FLOW)/reports/$(VIEW_STAGE)_shift_ports_$(1)_$(2).txt

# The shift models take the functional models' SPEF, and this rule wins over the one above by its shorter stem.
$(VIEW_DIR)/$(DESIGN_TOP)_shift_%.lib: $(VIEW_DIR)/$(VIEW_STAGE)_%.spef constraints/shift.sdc $(SHIFT_PORTS_DEPS)
	VIEW_CORNER=$* VIEW_KIND=model VIEW_MODE=shift $(PNR_RUN) flow/views.tcl 2>&1 \
	  | tee $(VIEW_FLOW)/logs/6_views_shift_model_$*.log
ifeq ($(VIEW_SHIFT_PORTS),flow)
	SHIFT_PORTS_SIDE=flow SHIFT_PORTS_CORNER=$* SHIFT_PORTS_SOURCE=$(VIEW_SOURCE) SHIFT_PORTS_SPEF_DIR=$(VIEW_DIR) \
	  SHIFT_PORTS_TABLE=$(call SHIFT_PORTS_TABLE,flow,$*) $(PNR_RUN) flow/shift_ports.tcl 2>&1 \
	  | tee $(VIEW_FLOW)/logs/6_views_shift_ports_flow_$*.log
	SHIFT_PORTS_SIDE=model SHIFT_PORTS_CORNER=$* SHIFT_PORTS_MODELS=$(VIEW_DIR) SHIFT_PORTS_ARRIVAL='$(VIEW_SHIFT_ARRIVAL)' \
	  SHIFT_PORTS_FLOW_TABLE=$(call SHIFT_PORTS_TABLE,flow,$*) SHIFT_PORTS_TABLE=$(call SHIFT_PORTS_TABLE,model,$*) \
	  $(PNR_RUN) flow/shift_ports.tcl 2>&1 | tee $(VIEW_FLOW)/logs/6_views_shift_ports_model_$*.log
	VIEW_CORNER=$* VIEW_KIND=ports $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEW_FLOW)/logs/6_views_shift_ports_$*.log
endif

$(VIEW_DIR)/$(DESIGN_TOP).lef: $(VIEW_DIR)/$(DESIGN_TOP)_ss.lib
$(VIEW_DIR)/$(VIEW_STAGE)_func.sdc: $(VIEW_DIR)/$(VIEW_STAGE)_ss.spef
$(VIEW_DIR)/$(VIEW_STAGE)_shift.sdc: $(VIEW_FLOW)/reports/$(VIEW_STAGE)_shift_ss_slack.txt

# Copy the abstract and the timing models into the release folder
release-views: $(RELEASE_VIEWS)

$(VIEW_RELEASE)/$(DESIGN_TOP)%: $(VIEW_DIR)/$(DESIGN_TOP)%
	@mkdir -p $(VIEW_RELEASE)
	cp $< $@

# Read the abstract back in the layout tool and each timing model in the timer
views-readback: $(READBACK_REPORTS)

$(VIEW_FLOW)/reports/views_readback_lef.txt: $(VIEW_DIR)/$(DESIGN_TOP).lef flow/readback.tcl
	READBACK_KIND=lef $(PNR_RUN) flow/readback.tcl 2>&1 | tee $(VIEW_FLOW)/logs/6_readback_lef.log

$(VIEW_FLOW)/reports/views_readback_lib_%.txt: $(VIEW_DIR)/$(DESIGN_TOP)_%.lib $(VIEW_DIR)/$(DESIGN_TOP).lef \
    flow/readback.tcl flow/corners.tcl constraints/func.sdc
	READBACK_KIND=lib READBACK_CORNER=$* $(PNR_RUN) flow/readback.tcl 2>&1 | tee $(VIEW_FLOW)/logs/6_readback_lib_$*.log

$(VIEW_FLOW)/reports/views_readback_shift_%.txt: $(VIEW_DIR)/$(DESIGN_TOP)_shift_%.lib $(VIEW_DIR)/$(DESIGN_TOP).lef \
    flow/readback.tcl flow/corners.tcl constraints/shift.sdc
	READBACK_KIND=lib READBACK_MODE=shift READBACK_CORNER=$* $(PNR_RUN) flow/readback.tcl 2>&1 \
	  | tee $(VIEW_FLOW)/logs/6_readback_shift_$*.log

# Show that the read-back fails on a broken abstract, on a model without setup arcs and on a shift model without
# scan arcs
check-views-bad: $(VIEW_DIR)/ingot_rtmr_ss.lib $(VIEW_DIR)/ingot_rtmr.lef
	mkdir -p $(BAD)/views_lef $(BAD)/views_lib $(BAD)/views_shift
	cp tests/cases/views_bad.lef $(BAD)/views_lef/ingot_rtmr.lef
	! BUILD_DIR=$(BAD)/views_lef VIEW_DIR=$(BAD)/views_lef READBACK_KIND=lef $(PNR_RUN) flow/readback.tcl \
	  > $(BAD)/views_lef/readback.log 2>&1
	grep "FAIL pin pipe_rx_data\[0\] on east M4, expected west M4" $(BAD)/views_lef/readback.log
	grep "FAIL supply pin VDD has no shape on M8" $(BAD)/views_lef/readback.log
	grep "FAIL no obstruction on M7" $(BAD)/views_lef/readback.log
	grep "FAIL 1 obstructions on M9" $(BAD)/views_lef/readback.log
	cp $(VIEW_DIR)/ingot_rtmr.lef $(BAD)/views_lib/ingot_rtmr.lef
	sed 's/timing_type : setup_rising;/timing_type : hold_rising;/' $(VIEW_DIR)/ingot_rtmr_ss.lib \
	  > $(BAD)/views_lib/ingot_rtmr_ss.lib
	! BUILD_DIR=$(BAD)/views_lib VIEW_DIR=$(BAD)/views_lib READBACK_KIND=lib READBACK_CORNER=ss \
	  $(PNR_RUN) flow/readback.tcl > $(BAD)/views_lib/readback.log 2>&1
	grep "FAIL no setup arcs" $(BAD)/views_lib/readback.log
	grep "FAIL input:core_clk:fiber_rx_data\[\*\]: 129 of 129 ports have no max arc" $(BAD)/views_lib/readback.log
	cp $(VIEW_DIR)/ingot_rtmr.lef $(BAD)/views_shift/ingot_rtmr.lef
	sed 's/^library (ingot_rtmr_ss)/library (ingot_rtmr_shift_ss)/' $(VIEW_DIR)/ingot_rtmr_ss.lib \
	  > $(BAD)/views_shift/ingot_rtmr_shift_ss.lib
	! BUILD_DIR=$(BAD)/views_shift VIEW_DIR=$(BAD)/views_shift READBACK_KIND=lib READBACK_MODE=shift \
	  READBACK_CORNER=ss $(PNR_RUN) flow/readback.tcl > $(BAD)/views_shift/readback.log 2>&1
	grep "FAIL scan_in\[\*\]: 16 of 16 pins have no setup arc from scan_clk" $(BAD)/views_shift/readback.log
	grep "FAIL scan_out\[\*\]: 16 of 16 pins have no Reg Clk to Q arc from scan_clk" $(BAD)/views_shift/readback.log
	@echo "check-views-bad: the read-back failed on the broken abstract, on the model without setup arcs and on the" \
	  "functional model filed as the shift model, as it must"

# Time every scan port and output in the flow and in the shift models at SS and FF
# The check fails where a model slack is better than the flow's by more than 0.5 ps, or where a figure is missing.
# The layout, its SPEF folder and the model folder can be those of any release, and SHIFT_CHECK_ARRIVAL works as
# VIEW_SHIFT_ARRIVAL does.
SHIFT_CHECK_SOURCE ?= $(VIEW_SOURCE)
SHIFT_CHECK_SPEF ?= $(VIEW_DIR)
SHIFT_CHECK_MODELS ?= $(VIEW_DIR)
SHIFT_CHECK_ARRIVAL ?= $(VIEW_SHIFT_ARRIVAL)
SHIFT_CHECK_DIR ?= $(VIEW_FLOW)/shift_check

.PHONY: shift-model-check shift-model-check-bad

shift-model-check:
	@mkdir -p $(SHIFT_CHECK_DIR)
	@for corner in $(SHIFT_VIEW_CORNERS); do \
	  for side in flow model; do \
	    log=$(SHIFT_CHECK_DIR)/$${side}_$$corner.log; \
	    echo "shift-model-check: $$side timing at $$corner (log $$log)"; \
	    SHIFT_PORTS_SIDE=$$side SHIFT_PORTS_CORNER=$$corner SHIFT_PORTS_SOURCE=$(SHIFT_CHECK_SOURCE) \
	      SHIFT_PORTS_SPEF_DIR=$(SHIFT_CHECK_SPEF) SHIFT_PORTS_MODELS=$(SHIFT_CHECK_MODELS) \
	      SHIFT_PORTS_ARRIVAL='$(SHIFT_CHECK_ARRIVAL)' SHIFT_PORTS_FLOW_TABLE=$(SHIFT_CHECK_DIR)/flow_$$corner.txt \
	      SHIFT_PORTS_TABLE=$(SHIFT_CHECK_DIR)/$${side}_$$corner.txt $(PNR_RUN) flow/shift_ports.tcl > $$log 2>&1 \
	      || { tail -n 20 $$log; echo "shift-model-check: FAIL, the $$side timing at $$corner did not finish"; exit 1; }; \
	  done; \
	done
	$(PYTHON) scripts/shift_model_check.py \
	  $(foreach corner,$(SHIFT_VIEW_CORNERS),--corner $(corner) $(SHIFT_CHECK_DIR)/flow_$(corner).txt \
	    $(SHIFT_CHECK_DIR)/model_$(corner).txt) | tee $(SHIFT_CHECK_DIR)/check.txt

# Show that the check fails on release 1.0's shift models, as committed, and on a flow table that lacks a figure
SHIFT_CHECK_BAD := $(abspath $(VIEW_FLOW))/bad/shift_check

shift-model-check-bad: $(FLOW)/6_final.odb
	mkdir -p $(SHIFT_CHECK_BAD)
	! $(MAKE) --no-print-directory shift-model-check SHIFT_CHECK_SOURCE=$(FLOW)/6_final.odb \
	  SHIFT_CHECK_SPEF=$(FLOW)/views SHIFT_CHECK_MODELS=views SHIFT_CHECK_DIR=$(SHIFT_CHECK_BAD) \
	  > $(SHIFT_CHECK_BAD)/make.log 2>&1
	grep "^FAIL ss scan_in setup: scan_in\[[0-9]*\] input setup .* better by" $(SHIFT_CHECK_BAD)/check.txt
	grep "^FAIL ff scan_out hold: scan_out\[[0-9]*\] output hold .* better by" $(SHIFT_CHECK_BAD)/check.txt
	grep "^shift-model-check: FAIL" $(SHIFT_CHECK_BAD)/check.txt
	sed '/^scan_out\[3\] output hold rise/d' $(SHIFT_CHECK_BAD)/flow_ss.txt > $(SHIFT_CHECK_BAD)/flow_ss_short.txt
	! $(PYTHON) scripts/shift_model_check.py --corner ss $(SHIFT_CHECK_BAD)/flow_ss_short.txt \
	  $(SHIFT_CHECK_BAD)/model_ss.txt > $(SHIFT_CHECK_BAD)/short.txt
	grep "^FAIL ss scan_out: scan_out\[3\] output hold rise: only in the model table" $(SHIFT_CHECK_BAD)/short.txt
	@echo "shift-model-check-bad: the check failed on release 1.0's shift models and on the table without a figure," \
	  "as it must"

# Show that the final stage stops on a stray bar shorted to the routed wires, and routing on an overflow
check-route-bad: $(FLOW)/5_eco.odb $(FLOW)/4_cts.odb
	mkdir -p $(BAD)/route
	BAD_SOURCE=$(FLOW)/5_eco.odb BAD_DB=$(BAD)/route/5_eco.odb $(PNR_RUN) tests/cases/route_short.tcl \
	  > $(BAD)/route/short.log 2>&1
	! BUILD_DIR=$(BAD)/route $(PNR_RUN) flow/finish.tcl > $(BAD)/route/finish.log 2>&1
	grep "finish: [1-9][0-9]* router DRC markers" $(BAD)/route/finish.log
	grep -A 1 "violation type: Short" $(BAD)/route/reports/6_final_drc.rpt
	@echo "check-route-bad: the final stage stopped on the short, as it must"
	mkdir -p $(BAD)/overflow
	BAD_SOURCE=$(FLOW)/4_cts.odb BAD_DB=$(BAD)/overflow/4_cts.odb $(PNR_RUN) tests/cases/route_blocked_band.tcl \
	  > $(BAD)/overflow/band.log 2>&1
	! BUILD_DIR=$(BAD)/overflow $(PNR_RUN) flow/route.tcl > $(BAD)/overflow/route.log 2>&1
	grep "route: global routing left [1-9][0-9]* overflowed edges" $(BAD)/overflow/route.log
	@echo "check-route-bad: routing stopped on the overflow under the blocked band, as it must"
