# Top-level targets. Stage rules live in the fragments below.
SHELL := /bin/bash
THREADS ?= 8
export THREADS

.PHONY: all bench model function ci signoff clean

all: place

-include flow/flow.mk
-include flow/own.mk
-include model/model.mk

# FUNCTION
bench:
	tb/run.sh
	LANES=4 tb/run.sh
	LANES=12 tb/run.sh

function:
	signoff run signoff/baqm.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# CONTINUOUS INTEGRATION
# The testbench runs at each lane count, and the flow runs through global placement and scan stitching; the early
# sign-off and the floorplan check judge that database.
ci: function
	$(MAKE) bench
	$(MAKE) xcheck test-xcheck
	$(MAKE) stitch
	$(MAKE) check-floorplan test-check-floorplan
	signoff run signoff/baqm.toml --early $(STITCH_DB) --out build/signoff/early -j $(THREADS)

# SIGN-OFF
# Every check of the sign-off command in both modes on the routed design, then the project's own checks. Each runs
# whatever the others gave, and the target fails if any did.
SIGNOFF_DIR ?= build/signoff/full
SIGNOFF_ARGS ?=

signoff: views
	status=0; \
	signoff run signoff/baqm.toml -D layout=$(FINAL_DB) -D gds=$(GDS) $(SIGNOFF_ARGS) -j $(THREADS) --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(FINAL_DB) SCAN_CHAINS=$(FLOW_DIR)/restitch/scan_chains.csv SCAN_DIR=$(SIGNOFF_DIR)/scan || status=1; \
	$(MAKE) xcheck NETLIST=$(FINAL_DIR)/baqm.v || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) ir-rows IR_DIR=$(SIGNOFF_DIR)/ir || status=1; \
	$(MAKE) check-handoff || status=1; \
	exit $$status

clean:
	rm -rf build/*
