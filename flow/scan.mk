# scan shift simulation on a netlist, with the chain description that the
# stitch wrote beside the database
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_DB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_BUILD = build/scan

.PHONY: scan-shift scan-shift-bad

scan-shift:
	bash scripts/scan_shift/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)/shift

# The simulation must fail on a netlist with the scan inputs of two flops
# swapped between chains, and on one with a scan input left open.
scan-shift-bad:
	mkdir -p $(SCAN_BUILD)
	for fault in swap open; do \
	  BRX_SCAN_FAULT=$$fault BRX_SCAN_NETLIST=$(SCAN_BUILD)/bad_$$fault.v \
	    openroad -no_init -exit -db $(SCAN_DB) scripts/scan_shift/break_chain.tcl || exit 1; \
	  ! bash scripts/scan_shift/run.sh $(SCAN_BUILD)/bad_$$fault.v $(SCAN_CHAINS) \
	    $(SCAN_BUILD)/bad_$$fault > $(SCAN_BUILD)/bad_$$fault.log 2>&1 || exit 1; \
	  grep -q "scan shift: [0-9]* of 16 chains fail" $(SCAN_BUILD)/bad_$$fault.log || exit 1; \
	done
