# Release 2.1: power recovery of the derivative, ingot_rtmr_d48 from release 2.0's sources with its own patch

D48_POWER := build/d48_power
D48_POWER_RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('d48_power/design.json'))['files']))")

.PHONY: d48-power-sources

d48-power-sources: $(D48_POWER)/rtl.stamp $(D48)/tb.stamp

# Apply the release's patch to a fresh copy of release 2.0's sources, so that those stay as released
$(D48_POWER)/rtl.stamp: $(D48)/rtl.stamp d48_power/rtl.patch
	rm -rf $(D48_POWER)/rtl
	mkdir -p $(D48_POWER)
	cp -r $(D48)/rtl $(D48_POWER)/rtl
	patch -p1 -s -d $(D48_POWER) --no-backup-if-mismatch < d48_power/rtl.patch
	touch $@

$(D48_POWER_RTL_FILES): $(D48_POWER)/rtl.stamp

# Layout of release 2.1 by the same stage rules, with its own netlist, settings and build folder
# The timing ECO starts from the power recovery round, which runs on the routed design.
D48_POWER_FLOW := $(D48_POWER)/flow
D48_POWER_LAYOUT_VARS := DESIGN_JSON=d48_power/design.json DESIGN_TOP=ingot_rtmr_d48 SYNTH_DIR=$(D48_POWER)/synth \
  FLOW=$(D48_POWER_FLOW) FLOW_VARIANT=d48_power \
  SETTINGS="flow/settings.tcl flow/settings_d48.tcl flow/settings_d48_power.tcl" CHECKS=$(D48_POWER)/checks \
  EQUIV_DIR=$(D48_POWER)/equiv VIEW_SOURCE=$(D48_POWER_FLOW)/6_final.odb VIEW_DIR=$(D48_POWER_FLOW)/views \
  VIEW_RELEASE=views/release_2.1 RANDOM_START_DIR=$(D48_POWER)/random_start SCAN_OUT=$(D48_POWER)/scan \
  POWER_BENCH=$(D48)/tb BUMPS_TOML=$(abspath signoff/ingot_rtmr_d48.bumps.toml) \
  POWER_WORKLOAD_PLUSARGS=+wide_lead_window ECO_SOURCE=5_recover
D48_POWER_MAKE = $(MAKE) --no-print-directory $(D48_POWER_LAYOUT_VARS)

D48_POWER_STEPS := synth floorplan pdn scan place check-floorplan equiv cts route recover finish gds views handoff \
  release-views views-readback project-checks random-start clock-report
.PHONY: $(addprefix d48-power-,$(D48_POWER_STEPS))

$(addprefix d48-power-,$(D48_POWER_STEPS)): d48-power-%: d48-power-sources
	$(D48_POWER_MAKE) $*

# Sign off release 2.1: its configuration, then the project's checks on its own layout. Every step runs before the
# target fails. D48_POWER_SIGNOFF_FLAGS passes --record or --release to the sign-off.
D48_POWER_SIGNOFF_FLAGS ?=

.PHONY: d48-power-layout d48-power-signoff d48-power-checks

d48-power-layout: d48-power-sources
	$(D48_POWER_MAKE) handoff $(D48_VIEWS)

d48-power-signoff: d48-power-layout
	status=0; \
	signoff run signoff/ingot_rtmr_d48_power.toml $(D48_POWER_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) d48-power-checks || status=1; \
	exit $$status

# Release 2.0's checks, and the pins of the abstract against release 2.0's
d48-power-checks: d48-power-layout
	status=0; \
	$(D48_POWER_MAKE) release-checks $(D48_VIEWS) || status=1; \
	$(MAKE) trunk-eco-route-log TRUNK_ROUTE_LOG=$(D48_POWER_FLOW)/logs/5_route.log || status=1; \
	$(MAKE) trunk-check TRUNK_CHECK_DB=$(abspath $(D48_POWER_FLOW))/6_final.odb \
	  TRUNK_CHECK_REFERENCE=$(abspath $(D48_POWER_FLOW))/6_final.odb TRUNK_CHECK_DIR=$(D48_POWER)/checks/trunk || status=1; \
	$(D48_POWER_MAKE) shift-model-check $(D48_VIEWS) || status=1; \
	$(MAKE) d48-power-pins || status=1; \
	exit $$status

# Compare the abstract's pins with release 2.0's, pin by pin
.PHONY: d48-power-pins d48-power-pins-bad

d48-power-pins: d48-power-layout
	$(PYTHON) scripts/lef_pins.py --reference views/release_2.0/ingot_rtmr_d48.lef \
	  --lef $(D48_POWER_FLOW)/views/ingot_rtmr_d48.lef | tee $(D48_POWER)/checks/lef_pins.txt

# Show that the comparison fails on release 2.0's abstract with fiber_tx_data[0] moved two tracks up
d48-power-pins-bad:
	@mkdir -p $(D48_POWER)/checks
	sed '/PIN fiber_tx_data\[0\]$$/,/END fiber_tx_data\[0\]/s/86.784 266.112 86.808/87.216 266.112 87.240/' \
	  views/release_2.0/ingot_rtmr_d48.lef > $(D48_POWER)/checks/lef_pin_moved.lef
	@if $(PYTHON) scripts/lef_pins.py --reference views/release_2.0/ingot_rtmr_d48.lef \
	    --lef $(D48_POWER)/checks/lef_pin_moved.lef > $(D48_POWER)/checks/lef_pins_bad.txt; then \
	  cat $(D48_POWER)/checks/lef_pins_bad.txt; echo "d48-power-pins-bad: the check passed a moved pin"; exit 1; \
	fi
	@cat $(D48_POWER)/checks/lef_pins_bad.txt
	grep -q "^FAIL pin fiber_tx_data\[0\]" $(D48_POWER)/checks/lef_pins_bad.txt
	@echo "d48-power-pins-bad: the check failed on the moved pin, as it must"

# Power breakdown of a sign-off power run by unit, cell class and threshold
POWER_BREAKDOWN_RUN ?= build/signoff/ingot_rtmr_d48_power
POWER_BREAKDOWN_NETLIST ?= $(D48_POWER_FLOW)/6_final.v

.PHONY: power-breakdown

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --instances $(POWER_BREAKDOWN_RUN)/power/instances.tsv \
	  --netlist $(POWER_BREAKDOWN_NETLIST)

# Draw release 2.1's routed layout with the open tools
.PHONY: d48-power-picture

d48-power-picture: doc/layout_d48_power.png

doc/layout_d48_power.png: $(D48_POWER_FLOW)/6_final.def flow/picture.tcl
	BUILD_DIR=$(abspath $(D48_POWER_FLOW)) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) \
	  flow/picture.tcl 2>&1 | tee $(D48_POWER_FLOW)/logs/picture.log
	$(IMAGE_CONVERT) $(D48_POWER_FLOW)/6_final.png -resize 50% -colors 32 -strip PNG8:$@

# Compare release 2.0's rebuilt final DEF with the one built at its release commit 524d027 (run power_baseline)
D48_RELEASED_DEF_SHA256 := 860e335b61245843f531aef6538093ad016d632cb1d6d9da2fedb55b77f6fe18

.PHONY: d48-def-released

d48-def-released: d48-layout
	@sum=$$(sha256sum $(D48_FLOW)/6_final.def | cut -d' ' -f1); \
	if [ "$$sum" = "$(D48_RELEASED_DEF_SHA256)" ]; then \
	  echo "d48-def-released: pass, $(D48_FLOW)/6_final.def is release 2.0's ($$sum)"; \
	else \
	  echo "d48-def-released: FAIL, $(D48_FLOW)/6_final.def has SHA-256 $$sum, release 2.0's is $(D48_RELEASED_DEF_SHA256)"; \
	  exit 1; \
	fi
