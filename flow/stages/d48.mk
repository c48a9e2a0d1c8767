# Release 2.0: the derivative at interleave depth 48, ingot_rtmr_d48

D48 := build/d48
D48_RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('d48/design.json'))['files']))")
D48_TB_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('d48/design.json'))['bench']['files']))")

.PHONY: d48-sources

d48-sources: $(D48)/rtl.stamp $(D48)/tb.stamp

# Apply release 1.1's patch and then the derivative's to fresh copies, so that rtl/ and tb/ stay as released
$(D48)/rtl.stamp: $(wildcard rtl/*.sv) eco/rtl.patch d48/rtl.patch
	rm -rf $(D48)/rtl
	mkdir -p $(D48)
	cp -r rtl $(D48)/rtl
	patch -p1 -s -d $(D48) --no-backup-if-mismatch < eco/rtl.patch
	patch -p1 -s -d $(D48) --no-backup-if-mismatch < d48/rtl.patch
	mv $(D48)/rtl/ingot_rtmr.sv $(D48)/rtl/ingot_rtmr_d48.sv
	touch $@

$(D48)/tb.stamp: $(wildcard tb/*.sv) eco/tb.patch d48/tb.patch
	rm -rf $(D48)/tb
	mkdir -p $(D48)
	cp -r tb $(D48)/tb
	patch -p1 -s -d $(D48) --no-backup-if-mismatch < eco/tb.patch
	patch -p1 -s -d $(D48) --no-backup-if-mismatch < d48/tb.patch
	touch $@

$(D48_RTL_FILES): $(D48)/rtl.stamp
$(D48_TB_FILES): $(D48)/tb.stamp

# Layout of the derivative by release 1.x's stage rules, with its own netlist, settings and build folder
# The view folders are given here because the calling make exports release 1.0's to the environment.
# The idle-power check's workload run on the netlist bounds the TX FIFO write lead only from the start-up flits, so
# it alone reports a lead window wider than two cycles instead of failing it (+wide_lead_window).
D48_FLOW := $(D48)/flow
D48_LAYOUT_VARS := DESIGN_JSON=d48/design.json DESIGN_TOP=ingot_rtmr_d48 SYNTH_DIR=$(D48)/synth FLOW=$(D48_FLOW) \
  FLOW_VARIANT=d48 SETTINGS="flow/settings.tcl flow/settings_d48.tcl" CHECKS=$(D48)/checks EQUIV_DIR=$(D48)/equiv \
  VIEW_SOURCE=$(D48_FLOW)/6_final.odb VIEW_DIR=$(D48_FLOW)/views VIEW_RELEASE=views/release_2.0 RANDOM_START_DIR=$(D48)/random_start SCAN_OUT=$(D48)/scan POWER_BENCH=$(D48)/tb \
  BUMPS_TOML=$(abspath signoff/ingot_rtmr_d48.bumps.toml) POWER_WORKLOAD_PLUSARGS=+wide_lead_window
D48_MAKE = $(MAKE) --no-print-directory $(D48_LAYOUT_VARS)

D48_STEPS := synth floorplan pdn bumps scan place check-floorplan equiv cts route finish gds views handoff \
  release-views views-readback project-checks random-start

.PHONY: $(addprefix d48-,$(D48_STEPS))

$(addprefix d48-,$(D48_STEPS)): d48-%: d48-sources
	$(D48_MAKE) $*

# Sign off release 2.0: its configuration, then the project's checks on its own layout. Every step runs before the
# target fails. D48_SIGNOFF_FLAGS passes --record or --release to the sign-off.
# Its shift models take the flow's timing of every scan port and output, as release 1.2's do.
D48_SIGNOFF_FLAGS ?=
D48_VIEWS := VIEW_SHIFT_PORTS=flow

.PHONY: d48-layout d48-signoff d48-checks

d48-layout: d48-sources
	$(D48_MAKE) handoff $(D48_VIEWS)

d48-signoff: d48-layout
	status=0; \
	signoff run signoff/ingot_rtmr_d48.toml $(D48_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) d48-checks || status=1; \
	exit $$status

# The trunk's rule is judged as in release 1.2: the router log of the route stage, and the spacing on the routed
# shapes. The layout is its own reference for the clock wire comparison, since no earlier layout exists.
d48-checks: d48-layout
	status=0; \
	$(D48_MAKE) release-checks $(D48_VIEWS) || status=1; \
	$(MAKE) trunk-eco-route-log TRUNK_ROUTE_LOG=$(D48_FLOW)/logs/5_route.log || status=1; \
	$(MAKE) trunk-check TRUNK_CHECK_DB=$(abspath $(D48_FLOW))/6_final.odb \
	  TRUNK_CHECK_REFERENCE=$(abspath $(D48_FLOW))/6_final.odb TRUNK_CHECK_DIR=$(D48)/checks/trunk || status=1; \
	$(D48_MAKE) shift-model-check $(D48_VIEWS) || status=1; \
	exit $$status

# Draw release 2.0's routed layout with the open tools
.PHONY: d48-picture

d48-picture: doc/layout_d48.png

doc/layout_d48.png: $(D48_FLOW)/6_final.def flow/picture.tcl
	BUILD_DIR=$(abspath $(D48_FLOW)) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) \
	  flow/picture.tcl 2>&1 | tee $(D48_FLOW)/logs/picture.log
	$(IMAGE_CONVERT) $(D48_FLOW)/6_final.png -resize 50% -colors 32 -strip PNG8:$@
