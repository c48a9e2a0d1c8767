# Clock tree stage and clock figures

CLOCK_CORNERS ?= SS TT FF
CLOCK_DB ?= $(abspath $(FLOW))/4_cts.odb
CLOCK_SPEF ?=
CLOCK_REPORTS ?= $(FLOW)/reports

.PHONY: cts clock-report clock-report-bad

cts: $(FLOW)/4_cts.odb

$(FLOW)/4_cts.odb: $(FLOW)/3_place.odb flow/cts.tcl flow/trunk.tcl $(SETTINGS) $(SDC_FILE)
	mkdir -p $(FLOW)/logs
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(FLOW)/logs/4_cts.log

$(FLOW)/4_cts.def: $(FLOW)/4_cts.odb

# One session a corner; every corner runs before the target fails
clock-report: $(FLOW)/4_cts.odb
	mkdir -p $(CLOCK_REPORTS)
	status=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_SPEF=$(subst CORNER,$$corner,$(CLOCK_SPEF)) \
	    $(PNR_RUN) scripts/clock_report.tcl 2>&1 | tee $(CLOCK_REPORTS)/clock_$$corner.txt || status=1; \
	done; exit $$status

# Show that the figures fail on a tree whose decoder gate stands across the die from the mux
clock-report-bad: $(FLOW)/4_cts.odb
	mkdir -p $(BAD)/clock
	BAD_DB=$(BAD)/clock/4_cts_gate_moved.odb $(PNR_RUN) tests/cases/clock_gate_moved.tcl > $(BAD)/clock/move.log 2>&1
	! CLOCK_DB=$(BAD)/clock/4_cts_gate_moved.odb CLOCK_CORNER=SS $(PNR_RUN) scripts/clock_report.tcl \
	  > $(BAD)/clock/report.log 2>&1
	grep "FAIL trunk to u_gate_decoder" $(BAD)/clock/report.log
	grep "FAIL gate arrival spread" $(BAD)/clock/report.log
	@echo "clock-report-bad: the figures failed on the moved gate, as they must"
