# Resets run from a random start state

RANDOM_START_SEEDS ?= 11 23
RANDOM_START_DIR ?= build/random_start
RANDOM_START_FILES := tests/cells/kit_cells.sv models/fakeram_256x128.sv models/fakeregfile_64x64.sv $(RTL_FILES) \
  $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
RANDOM_START_RUN = poppy sim --top ingot_rtmr_tb --timescale 1ns/1ps --threads 2 --two-state-module $(DESIGN_TOP) \
  $(RANDOM_START_FILES) +test=resets +seed=7 +period_ns=0.941176

# Run the resets run once a seed, with every register of the design drawn at random at time zero.
# A seed passes only on exit 0 with BENCH PASS as the last line.
random-start:
	@mkdir -p $(RANDOM_START_DIR)
	@status=0; \
	for seed in $(RANDOM_START_SEEDS); do \
	  log=$(RANDOM_START_DIR)/resets_$$seed.log; \
	  echo "random-start: resets run, registers drawn with seed $$seed (log $$log)"; \
	  if $(RANDOM_START_RUN) --two-state=random:$$seed > $$log 2>&1 && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "random-start: seed $$seed: BENCH PASS"; \
	  else \
	    tail -n 5 $$log; echo "random-start: seed $$seed: FAIL"; status=1; \
	  fi; \
	done; \
	exit $$status

# Show that the same run fails with every reset shorter than the specification's minimum
RANDOM_START_BAD_NS ?= 0.5

random-start-bad:
	@mkdir -p $(RANDOM_START_DIR)
	@seed=$(firstword $(RANDOM_START_SEEDS)); \
	log=$(RANDOM_START_DIR)/resets_bad_$$seed.log; \
	echo "random-start-bad: resets of $(RANDOM_START_BAD_NS) ns, registers drawn with seed $$seed (log $$log)"; \
	if $(RANDOM_START_RUN) +reset_ns=$(RANDOM_START_BAD_NS) --two-state=random:$$seed > $$log 2>&1 \
	    && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	  echo "random-start-bad: FAIL, the run passed with resets below the minimum"; exit 1; \
	fi; \
	tail -n 3 $$log; \
	echo "random-start-bad: PASS, the run failed with resets below the minimum"

.PHONY: random-start random-start-bad
