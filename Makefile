# brx build: simulation, models, the physical flow and sign-off
SHELL := /bin/bash
CONFIG := signoff/brx.toml
JOBS ?= 8

.PHONY: all model bench mutants early check-floorplan place signoff ci clean

all: place

# protocol models (outside CI)
model:
	bash model/murphi/run.sh

# the testbench and mutants on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

-include flow/flow.mk

clean:
	rm -rf build/*
