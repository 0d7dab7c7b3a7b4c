# brx build: simulation, models, the physical flow and sign-off
SHELL := /bin/bash
CONFIG := signoff/brx.toml
JOBS ?= 8

.PHONY: all model bench mutants ci-function fifo-flush fifo-powerup early floorplan-known views views-check signoff clean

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
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/ci-function

# Unit test of the lane FIFO flush on the RTL. The flush synchronizers are
# held 0, 1 and 2 cycles behind the pointer synchronizers at both lane rates.
FIFO_FLUSH_BUILD ?= build/unit/fifo_flush
FIFO_FLUSH_FILES = tests/fifo_flush/brx_fifo_flush_tb.sv rtl/brx_cdc_fifo.sv rtl/brx_sync.sv \
  rtl/brx_sram_fifo.sv rtl/macros/fakeregfile_64x64.v

fifo-flush:
	mkdir -p $(FIFO_FLUSH_BUILD)
	iverilog -g2012 -s brx_fifo_flush_tb -o $(FIFO_FLUSH_BUILD)/sim.vvp $(FIFO_FLUSH_FILES)
	failed=0; \
	for rate in 10g 1g; do \
	  for skew in 0 1 2; do \
	    log=$(FIFO_FLUSH_BUILD)/$${rate}_skew$$skew.log; \
	    timeout 600 vvp -n $(FIFO_FLUSH_BUILD)/sim.vvp +rate=$$rate +skew=$$skew > $$log 2>&1; \
	    if grep -q '^FIFO_FLUSH PASS$$' $$log; then \
	      echo "pass $$rate skew $$skew"; \
	    else \
	      grep 'ERROR\|FAIL' $$log | head -3; \
	      echo "FAIL $$rate skew $$skew ($$log)"; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

-include flow/flow.mk
-include flow/scan.mk
-include flow/netsim.mk


# Power-up of a lane FIFO in gates. Every flop starts unknown and the lane
# clock starts only after the core reset, as in the four-state run. The FIFO is
# mapped to simple gates first, because the RTL's if statements take an unknown
# condition as false and hide what the netlist keeps. The pair reset is
# asserted as an edge, which sets the write side's asynchronous flush flops.
FIFO_POWERUP_BUILD ?= build/unit/fifo_powerup
FIFO_POWERUP_STARTS = 82 88 95.4 110 150 260 400
FIFO_POWERUP_PHASES = 0.3 0.55 0.8

fifo-powerup:
	mkdir -p $(FIFO_POWERUP_BUILD)
	yosys -q -l $(FIFO_POWERUP_BUILD)/synth.log -p "read_slang rtl/brx_sync.sv rtl/brx_cdc_fifo.sv \
	  tests/fifo_powerup/brx_sram_fifo_box.sv --top brx_cdc_fifo; synth -top brx_cdc_fifo -flatten; \
	  dfflegalize -cell \$$_DFF_P_ x -cell \$$_DFF_PP0_ x -cell \$$_DFF_PP1_ x; abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX; opt_clean; \
	  write_verilog -noattr $(FIFO_POWERUP_BUILD)/fifo_gates.v"
	iverilog -g2012 -s brx_fifo_powerup_tb -o $(FIFO_POWERUP_BUILD)/sim.vvp \
	  tests/fifo_powerup/brx_fifo_powerup_tb.sv $(FIFO_POWERUP_BUILD)/fifo_gates.v rtl/brx_sram_fifo.sv \
	  rtl/macros/fakeregfile_64x64.v $$(yosys-config --datdir)/simcells.v
	failed=0; \
	for rate in 10g 1g; do \
	  for start in $(FIFO_POWERUP_STARTS); do \
	    for phase in $(FIFO_POWERUP_PHASES); do \
	      log=$(FIFO_POWERUP_BUILD)/$${rate}_$${start}_$${phase}.log; \
	      timeout 60 vvp -n $(FIFO_POWERUP_BUILD)/sim.vvp +wr_start=$$start +core_phase=$$phase \
	        $$([ $$rate = 1g ] && echo +1g) > $$log 2>&1; \
	      grep -q '^FIFO_POWERUP PASS$$' $$log || { echo "FAIL $$rate start $$start phase $$phase ($$log)"; failed=1; }; \
	    done; \
	  done; \
	done; \
	[ $$failed = 0 ] && echo "fifo-powerup: pass"; \
	exit $$failed

# constraints and taps on the global placement
early: $(FLOW_STAMPS)/global-place
	signoff run $(CONFIG) --early $(GP_ODB) -j $(JOBS) --out build/signoff/early

# the floorplan check on the legalized global placement, where every failed
# rule must be a listed miss
floorplan-known: $(GP_LEGAL_ODB)
	bash scripts/known_misses.sh floorplan build/flow/check_floorplan.log \
	  openroad -no_init -exit -threads 1 -db $(GP_LEGAL_ODB) scripts/check_floorplan.tcl

# Hand-off views of the routed block: GDS, abstract LEF, a timing model and
# parasitics per corner, the netlist and the mode constraints. Each view is
# written in an OpenROAD session of its own. VIEWS_AFTER and the VIEWS_*
# files may name another routed database, with VIEWS_AFTER left empty.
VIEWS ?= build/views
VIEWS_AFTER ?= $(FLOW_STAMPS)/finish
VIEWS_ODB ?= build/brx/final.odb
VIEWS_GDS ?= build/brx/final.gds
VIEWS_NETLIST ?= build/brx/final.v
VIEW_SESSIONS = abstract slow typical fast func_10g func_1g shift
PYTHON_EXE ?= python3

views: $(VIEWS_AFTER)
	mkdir -p $(VIEWS)
	for view in $(VIEW_SESSIONS); do \
	  BRX_VIEW=$$view BRX_VIEW_DIR=$(VIEWS) BRX_FINAL_ODB=$(VIEWS_ODB) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit -threads 4 flow/views.tcl > $(VIEWS)/views_$$view.log 2>&1 || exit 1; \
	done
	cp $(VIEWS_GDS) $(VIEWS)/brx.gds
	cp $(VIEWS_NETLIST) $(VIEWS)/brx.v

# Read-back of the views in VIEWS: every part runs, and the target fails if
# any view does not read back.
views-check:
	mkdir -p $(VIEWS)/check
	failed=0; \
	for part in abstract slow typical fast netlist; do \
	  BRX_VIEW_CHECK=$$part BRX_VIEW_DIR=$(VIEWS) BRX_CHECK_DIR=$(VIEWS)/check FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit -threads 4 scripts/views_check.tcl > $(VIEWS)/check/$$part.log 2>&1 \
	    && echo "pass $$part" || { echo "FAIL $$part ($(VIEWS)/check/$$part.log)"; failed=1; }; \
	done; \
	$(PYTHON_EXE) scripts/views_check.py $(VIEWS)/brx.gds > $(VIEWS)/check/gds.log 2>&1 \
	  && echo "pass gds" || { echo "FAIL gds ($(VIEWS)/check/gds.log)"; failed=1; }; \
	exit $$failed

# The whole sign-off on the routed block, then the project's own checks on
# it. Every part runs, and the target fails if any of them failed. The ECO
# rounds of run r020 (eco-r020 to eco-r020-5) are of the RTL of f0f05a1 and
# name its nets and cells; they run at commit 01b9294 and are not part of
# this target.
OWN_CHECKS = check-floorplan-cts check-floorplan-cts-bad clock-report clock-report-bad \
  scan-shift scan-shift-bad four-state four-state-bad mux-switch mux-switch-bad \
  report-bound report-bound-bad

signoff: $(FLOW_STAMPS)/finish
	failed=0; \
	signoff run $(CONFIG) -j $(JOBS) --out build/signoff/brx || failed=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check NETLIST=build/brx/final.v SCAN_NETLIST=build/brx/final.v SCAN_DB=build/brx/final.odb > build/brx/$$check.log 2>&1 \
	    && echo "pass $$check" || { echo "FAIL $$check (build/brx/$$check.log)"; failed=1; }; \
	done; \
	exit $$failed

clean:
	rm -rf build/*
