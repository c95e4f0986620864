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

function:
	signoff run signoff/baqm.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# CONTINUOUS INTEGRATION
# The flow runs through global placement and scan stitching; the early sign-off and the floorplan check judge that
# database.
ci: function
	$(MAKE) stitch
	$(MAKE) check-floorplan test-check-floorplan
	signoff run signoff/baqm.toml --early $(STITCH_DB) --out build/signoff/early -j $(THREADS)

clean:
	rm -rf build/*
