# physical flow: OpenROAD-flow-scripts with the project's configuration and hooks
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD = build/flow
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/brx/base

# The platform's list bars every xp cell, the scan flops and the clock gates.
# SDFH and ICGx1 are released, and DFFHQx4 is barred, because it has no scan
# twin. The HB delay cells are released only from the clock tree on, where
# hold is repaired: earlier, synthesis and buffering would take them for
# plain buffers. A list must be given on make's command line to override the
# platform's.
KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
XP_CELLS := $(shell zcat -f $(KIT_LIBS)/asap7sc7p5t_*_RVT_TT_*.lib* 2>/dev/null \
  | sed -n 's/^ *cell *(\([A-Za-z0-9]*\)_ASAP7_75t_R).*/\1/p' | grep 'xp\|x1p' | grep -v '^HB' | sort -u)
DONT_USE_HOLD = $(addsuffix _ASAP7*,$(XP_CELLS)) \
  DFFHQx4_ASAP7* SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
DONT_USE_EARLY = $(DONT_USE_HOLD) HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*

ORFS_BASE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD)
ORFS = $(ORFS_BASE) DONT_USE_CELLS="$(DONT_USE_EARLY)"
ORFS_HOLD = $(ORFS_BASE) DONT_USE_CELLS="$(DONT_USE_HOLD)"

RTL = $(wildcard rtl/*.sv)
FLOW_SDC = $(wildcard constraints/*.sdc)
FLOORPLAN_SCRIPTS = flow/clock_cells.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/post_floorplan.tcl flow/scan_swap.tcl flow/taps.tcl flow/pdn.tcl

.PHONY: synth floorplan place check-floorplan check-floorplan-bad flow-clean

synth: $(FLOW_STAMPS)/synth
floorplan: $(FLOW_STAMPS)/floorplan
place: $(FLOW_STAMPS)/place

# Each stage starts again from its own input when its scripts or settings
# change, and the stages after it follow.
$(FLOW_STAMPS)/synth: $(RTL) $(FLOW_SDC) flow/config.mk flow/flow.mk
	mkdir -p $(FLOW_STAMPS)
	$(ORFS) clean_synth
	$(ORFS) synth
	tclsh flow/synth_report.tcl $(FLOW_RESULTS)/1_2_yosys.v | tee $(FLOW_BUILD)/synth_report.txt
	touch $@

$(FLOW_STAMPS)/floorplan: $(FLOW_STAMPS)/synth $(FLOORPLAN_SCRIPTS)
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/place: $(FLOW_STAMPS)/floorplan flow/post_place.tcl flow/place_report.tcl \
  flow/layout_image.tcl
	$(ORFS) clean_place
	$(ORFS) do-place
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl run
	BRX_IMAGE=$(FLOW_BUILD)/brx_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit -db $(FLOW_RESULTS)/3_place.odb flow/layout_image.tcl
	touch $@

# floorplan and scan targets on the placed database
check-floorplan: $(FLOW_STAMPS)/place
	openroad -no_init -exit -db $(FLOW_RESULTS)/3_place.odb scripts/check_floorplan.tcl

# The check must fail on a database with a turned macro, a pin on the wrong
# edge and a missing M7 band.
check-floorplan-bad: $(FLOW_STAMPS)/place
	openroad -no_init -exit -db $(FLOW_RESULTS)/3_place.odb tests/cases/floorplan_bad.tcl
	! openroad -no_init -exit -db $(FLOW_BUILD)/floorplan_bad.odb scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/floorplan_bad.log
	grep -q "FAIL orientation" $(FLOW_BUILD)/floorplan_bad.log
	grep -q "FAIL pins: pb_credit" $(FLOW_BUILD)/floorplan_bad.log
	grep -q "FAIL m7" $(FLOW_BUILD)/floorplan_bad.log

flow-clean:
	rm -rf $(FLOW_BUILD)
