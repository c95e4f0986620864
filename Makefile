# Top-level targets. Stage rules live in the fragments below.
SHELL := /bin/bash
THREADS ?= 8
export THREADS

.PHONY: all bench model signoff early clean

all: place

-include flow/flow.mk
-include tb/bench.mk
-include model/model.mk

clean:
	rm -rf build/*
