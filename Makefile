# brx build: simulation, models, the physical flow and sign-off
SHELL := /bin/bash
CONFIG := signoff/brx.toml
JOBS ?= 8

.PHONY: all model bench mutants ci-function early floorplan-known signoff clean

all: place

# protocol models (outside CI)
model:
	bash model/murphi/run.sh

# the testbench and mutants on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# the function checks as CI runs them
ci-function:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/ci-function

-include flow/flow.mk

# constraints and taps on the placed database
early: $(FLOW_STAMPS)/place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(JOBS) --out build/signoff/early

# the floorplan check, where every failed rule must be a listed miss
floorplan-known: $(FLOW_STAMPS)/place
	bash scripts/known_misses.sh floorplan build/flow/check_floorplan.log \
	  openroad -no_init -exit -db $(FLOW_RESULTS)/3_place.odb scripts/check_floorplan.tcl

clean:
	rm -rf build/*
