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

.PHONY: synth floorplan place cts grt route finish eco eco2 eco3 eco4 eco5 eco6 eco7 eco8 eco9 eco10 eco11 eco12 eco13 eco14 eco15 eco16 eco-r020 eco-r020-2 eco-r020-3 eco-r020-4 eco-r020-5 eco-r020-keep eco-r021 eco-r021-2 eco-layers check-floorplan check-floorplan-bad \
  check-floorplan-cts check-floorplan-cts-bad clock-report clock-report-bad flow-clean

synth: $(FLOW_STAMPS)/synth
floorplan: $(FLOW_STAMPS)/floorplan
place: $(FLOW_STAMPS)/place
cts: $(FLOW_STAMPS)/cts
grt: $(FLOW_STAMPS)/grt
route: $(FLOW_STAMPS)/route
finish: $(FLOW_STAMPS)/finish

# From the tree on, the HB delay cells are free for hold repair.
CTS_SCRIPTS = $(wildcard flow/pre_cts.tcl flow/post_cts.tcl flow/modes.tcl flow/layer_rc.tcl flow/scan_stitch.tcl flow/sram_clock.tcl flow/clock_split.tcl flow/lane_hold.tcl \
  flow/clock_cells.tcl flow/clock_roots.tcl flow/shift_hold.tcl)

# Each stage starts again from its own input when the content of its scripts
# or settings changes, and the stages after it follow. A stage's inputs are
# judged by content, not by date: each stage has a list, stamps/STAGE.sum,
# of the SHA-256 of each input file and the make settings that it passes on
# (with the checkout's path taken out), and the list is written again only
# when it changes. A checkout laid anew over a kept build folder therefore
# reruns no stage whose inputs are the same. A change to a stage's commands
# in this file is not in its list: remove that stage's stamp by hand. Each
# make writes its new list under a name of its own (the shell's process id)
# and moves it in whole, so that two makes run side by side on one build
# folder (CI's early run and floorplan check) never read each other's half-
# written list as changed inputs and run a stage twice at once.
.PHONY: FORCE
FORCE:

$(FLOW_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	{ sha256sum $(sort $(filter-out FORCE,$^)) /dev/null; \
	  printf '%s\n' $(foreach w,$(subst $(CURDIR),.,$(SUM_SETTINGS)),'$(w)'); } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "inputs changed: $@"; fi

$(FLOW_STAMPS)/synth.sum: $(RTL) $(FLOW_SDC) flow/config.mk flow/synth_registers.tcl
$(FLOW_STAMPS)/synth.sum: SUM_SETTINGS = $(DONT_USE_EARLY)
$(FLOW_STAMPS)/floorplan.sum: $(FLOORPLAN_SCRIPTS)
$(FLOW_STAMPS)/floorplan.sum: SUM_SETTINGS = $(DONT_USE_EARLY)
$(FLOW_STAMPS)/place.sum: flow/pre_resize.tcl flow/post_place.tcl flow/layer_rc.tcl flow/place_report.tcl flow/layout_image.tcl
$(FLOW_STAMPS)/place.sum: SUM_SETTINGS = $(DONT_USE_EARLY)
$(FLOW_STAMPS)/cts.sum: $(CTS_SCRIPTS)
$(FLOW_STAMPS)/cts.sum: SUM_SETTINGS = $(DONT_USE_HOLD)
$(FLOW_STAMPS)/grt.sum: $(wildcard flow/pre_grt.tcl flow/post_grt.tcl)
$(FLOW_STAMPS)/grt.sum: SUM_SETTINGS = $(DONT_USE_HOLD)
$(FLOW_STAMPS)/route.sum: $(wildcard flow/pre_drt.tcl flow/post_drt.tcl)
$(FLOW_STAMPS)/route.sum: SUM_SETTINGS = $(DONT_USE_HOLD) ROUTE_CORES=$(ROUTE_CORES)
$(FLOW_STAMPS)/finish.sum: $(wildcard flow/final_report.tcl)
$(FLOW_STAMPS)/finish.sum: SUM_SETTINGS = $(DONT_USE_HOLD)
$(FLOW_STAMPS)/synth: $(FLOW_STAMPS)/synth.sum
	mkdir -p $(FLOW_STAMPS)
	$(ORFS) clean_synth
	$(ORFS) synth
	tclsh flow/synth_report.tcl $(FLOW_RESULTS)/1_2_yosys.v | tee $(FLOW_BUILD)/synth_report.txt
	touch $@

$(FLOW_STAMPS)/floorplan: $(FLOW_STAMPS)/synth $(FLOW_STAMPS)/floorplan.sum
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/place: $(FLOW_STAMPS)/floorplan $(FLOW_STAMPS)/place.sum
	$(ORFS) clean_place
	$(ORFS) do-place
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl run
	BRX_IMAGE=$(FLOW_BUILD)/brx_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit -db $(FLOW_RESULTS)/3_place.odb flow/layout_image.tcl
	touch $@

$(FLOW_STAMPS)/cts: $(FLOW_STAMPS)/place $(FLOW_STAMPS)/cts.sum
	$(ORFS_HOLD) clean_cts
	$(ORFS_HOLD) do-cts
	$(ORFS_HOLD) RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl run
	touch $@

$(FLOW_STAMPS)/grt: $(FLOW_STAMPS)/cts $(FLOW_STAMPS)/grt.sum
	$(ORFS_HOLD) clean_route
	$(ORFS_HOLD) do-grt
	touch $@

# Detailed routing runs on ROUTE_CORES threads; the router's result depends
# on the count. At 12 threads it peaked at 48.9 GB (r008) and at 8 at
# 47.7 GB (r020): either needs a swap file on a machine of 48 GB.
ROUTE_CORES ?= 12
$(FLOW_STAMPS)/route: $(FLOW_STAMPS)/grt $(FLOW_STAMPS)/route.sum
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.*
	$(ORFS_HOLD) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The final database, GDS and netlist, under the names that signoff/brx.toml
# gives them.
$(FLOW_STAMPS)/finish: $(FLOW_STAMPS)/route $(FLOW_STAMPS)/finish.sum
	$(ORFS_HOLD) clean_finish
	$(ORFS_HOLD) do-finish
	$(ORFS_HOLD) do-gds
	mkdir -p build/brx
	cp $(FLOW_RESULTS)/1_2_yosys.v build/brx/synth.v
	cp $(FLOW_RESULTS)/6_final.odb build/brx/final.odb
	cp $(FLOW_RESULTS)/6_final.gds build/brx/final.gds
	cp $(FLOW_RESULTS)/6_final.v build/brx/final.v
	touch $@

# Timing and slew ECO on the routed block, written as its own flow variant,
# then the finishing stage and the GDS of that variant. The margins are in
# ps for setup and hold and in percent for slew.
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco
# The first two rounds ran without the placement estimate and with the
# delay cells free for every repair (BRX_ECO_ESTIMATE=0), shift hold in one
# session with both corners (BRX_ECO_SHIFT_STEP=both), and port delay cells
# beside the port's driver (BRX_ECO_PORT_CELL=driver); these settings
# rebuild r009 and r010.
ECO_LEGACY = BRX_ECO_ESTIMATE=0 BRX_ECO_SHIFT_STEP=both BRX_ECO_PORT_CELL=driver
ECO_SETTINGS = FLOW_VARIANT=eco BRX_ECO_SOURCE=$(CURDIR)/$(FLOW_RESULTS) \
  BRX_ECO_SETUP_MARGIN=10 BRX_ECO_HOLD_MARGIN=10 BRX_ECO_SLEW_MARGIN=10 $(ECO_LEGACY)

eco: $(FLOW_STAMPS)/eco

$(FLOW_STAMPS)/eco.sum: flow/eco_clock.tcl flow/eco.tcl flow/eco_shift.tcl \
  flow/eco_route.tcl flow/eco_droute.tcl flow/eco_hold.py flow/eco_compare.py flow/modes.tcl
$(FLOW_STAMPS)/eco.sum: SUM_SETTINGS = $(ECO_SETTINGS)

$(FLOW_STAMPS)/eco: $(FLOW_STAMPS)/finish $(FLOW_STAMPS)/eco.sum
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/
	$(ORFS_HOLD) $(ECO_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=6_0_eco_clock run
	test -f $(ECO_RESULTS)/6_0_eco_clock.odb
	$(ORFS_HOLD) $(ECO_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO_RESULTS)/6_0_eco_func.odb
	$(ORFS_HOLD) $(ECO_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_shift run
	test -f $(ECO_RESULTS)/6_0_eco.odb
	for pass in 1 2 3; do \
	  $(ORFS_HOLD) $(ECO_SETTINGS) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$pass run || exit 1; \
	  $(ORFS_HOLD) $(ECO_SETTINGS) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_droute.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_droute_$$pass run || exit 1; \
	  test -f $(ECO_RESULTS)/6_1_fill.odb && break; \
	done
	test -f $(ECO_RESULTS)/6_1_fill.odb
	openroad -python -no_init -exit flow/eco_compare.py $(FLOW_RESULTS)/6_final.odb \
	  $(ECO_RESULTS)/6_0_eco.odb $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/eco_nets.txt \
	  | tee $(FLOW_BUILD)/eco_compare.txt
	$(ORFS_HOLD) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(ORFS_HOLD) FLOW_VARIANT=eco do-gds
	mkdir -p build/brx
	cp $(ECO_RESULTS)/1_2_yosys.v build/brx/synth.v
	cp $(ECO_RESULTS)/6_final.odb build/brx/final.odb
	cp $(ECO_RESULTS)/6_final.gds build/brx/final.gds
	cp $(ECO_RESULTS)/6_final.v build/brx/final.v
	touch $@

# A second ECO round on the routed and extracted result of the first. The
# first round times the nets that it opens with their old parasitics, so a
# rerouted net can change a path that it judged met (r009: three FIFO-store
# SRAM data inputs at -21.4 ps of FF hold, after a scan flop's output net
# lost its far scan load), and its delay cells in front of output ports
# drove the whole port wire (17 slew pins). This round repairs on the
# fresh extraction, without clock moves, and routes the same way.
ECO2_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco2
ECO2_SETTINGS = FLOW_VARIANT=eco2 BRX_ECO_SOURCE=$(CURDIR)/$(ECO_RESULTS) \
  BRX_ECO_SETUP_MARGIN=10 BRX_ECO_HOLD_MARGIN=10 BRX_ECO_SLEW_MARGIN=10 $(ECO_LEGACY)

eco2: $(FLOW_STAMPS)/eco2

$(FLOW_STAMPS)/eco2.sum: SUM_SETTINGS = $(ECO2_SETTINGS)

$(FLOW_STAMPS)/eco2: $(FLOW_STAMPS)/eco $(FLOW_STAMPS)/eco2.sum
	rm -rf $(ECO2_RESULTS)
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO2_RESULTS)/
	cp $(ECO_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_0_eco_clock.odb
	$(ORFS_HOLD) $(ECO2_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO2_RESULTS)/6_0_eco_func.odb
	$(ORFS_HOLD) $(ECO2_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_shift run
	test -f $(ECO2_RESULTS)/6_0_eco.odb
	for pass in 1 2 3; do \
	  $(ORFS_HOLD) $(ECO2_SETTINGS) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$pass run || exit 1; \
	  $(ORFS_HOLD) $(ECO2_SETTINGS) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_droute.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_droute_$$pass run || exit 1; \
	  test -f $(ECO2_RESULTS)/6_1_fill.odb && break; \
	done
	test -f $(ECO2_RESULTS)/6_1_fill.odb
	openroad -python -no_init -exit flow/eco_compare.py $(ECO_RESULTS)/6_final.odb \
	  $(ECO2_RESULTS)/6_0_eco.odb $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_RESULTS)/eco_nets.txt \
	  | tee $(FLOW_BUILD)/eco2_compare.txt
	$(ORFS_HOLD) FLOW_VARIANT=eco2 do-6_final.sdc do-6_report
	$(ORFS_HOLD) FLOW_VARIANT=eco2 do-gds
	mkdir -p build/brx
	cp $(ECO2_RESULTS)/1_2_yosys.v build/brx/synth.v
	cp $(ECO2_RESULTS)/6_final.odb build/brx/final.odb
	cp $(ECO2_RESULTS)/6_final.gds build/brx/final.gds
	cp $(ECO2_RESULTS)/6_final.v build/brx/final.v
	touch $@

# A third round on r010, with the fixes that its sign-off called for: new
# and changed nets timed on the placement estimate, the HB delay cells kept
# for hold repair, shift hold in one session for each corner with the
# constraints read after the parasitics, port delay cells in front of the
# port's buffer, and the clock buffers furthest from a VDD strap moved to
# one (flow/eco_ir.tcl) in place of the clock moves of the first round.
ECO3_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco3
ECO3_SETTINGS = FLOW_VARIANT=eco3 BRX_ECO_SOURCE=$(CURDIR)/$(ECO2_RESULTS) \
  BRX_ECO_SETUP_MARGIN=10 BRX_ECO_HOLD_MARGIN=10 BRX_ECO_SLEW_MARGIN=10 \
  BRX_ECO_SHIFT_INPUT_MARGIN=25

eco3: $(FLOW_STAMPS)/eco3

$(FLOW_STAMPS)/eco3.sum: flow/eco_ir.tcl
$(FLOW_STAMPS)/eco3.sum: SUM_SETTINGS = $(ECO3_SETTINGS)

$(FLOW_STAMPS)/eco3: $(FLOW_STAMPS)/eco2 $(FLOW_STAMPS)/eco3.sum
	rm -rf $(ECO3_RESULTS)
	mkdir -p $(ECO3_RESULTS)
	cp $(ECO2_RESULTS)/1_2_yosys.v $(ECO3_RESULTS)/
	$(ORFS_HOLD) $(ECO3_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco_ir.tcl RUN_LOG_NAME_STEM=6_0_eco_ir run
	test -f $(ECO3_RESULTS)/6_0_eco_clock.odb
	$(ORFS_HOLD) $(ECO3_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO3_RESULTS)/6_0_eco_func.odb
	$(ORFS_HOLD) $(ECO3_SETTINGS) CORNERS=fast BRX_ECO_SHIFT_STEP=fast RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_fast run
	test -f $(ECO3_RESULTS)/6_0_eco_shift_fast.odb
	$(ORFS_HOLD) $(ECO3_SETTINGS) CORNERS=slow BRX_ECO_SHIFT_STEP=slow RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_slow run
	test -f $(ECO3_RESULTS)/6_0_eco.odb
	for pass in 1 2 3; do \
	  $(ORFS_HOLD) $(ECO3_SETTINGS) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$pass run || exit 1; \
	  $(ORFS_HOLD) $(ECO3_SETTINGS) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_droute.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_droute_$$pass run || exit 1; \
	  test -f $(ECO3_RESULTS)/6_1_fill.odb && break; \
	done
	test -f $(ECO3_RESULTS)/6_1_fill.odb
	openroad -python -no_init -exit flow/eco_compare.py $(ECO2_RESULTS)/6_final.odb \
	  $(ECO3_RESULTS)/6_0_eco.odb $(ECO3_RESULTS)/6_1_fill.odb $(ECO3_RESULTS)/eco_nets.txt \
	  | tee $(FLOW_BUILD)/eco3_compare.txt
	$(ORFS_HOLD) FLOW_VARIANT=eco3 do-6_final.sdc do-6_report
	$(ORFS_HOLD) FLOW_VARIANT=eco3 do-gds
	mkdir -p build/brx
	cp $(ECO3_RESULTS)/1_2_yosys.v build/brx/synth.v
	cp $(ECO3_RESULTS)/6_final.odb build/brx/final.odb
	cp $(ECO3_RESULTS)/6_final.gds build/brx/final.gds
	cp $(ECO3_RESULTS)/6_final.v build/brx/final.v
	touch $@

# A fourth round on r011's extraction. The third round's repair timed the
# nets that it split on their old extracted networks, without wire to the
# pins that joined them (sign-off: setup -62.2 ps at SS through a buffer
# 90 um from its driver), and its clock-buffer moves shifted a few leaves
# (hold -12.9 ps at FF on a scan path). This round estimates every changed
# net (BRX_ECO_REESTIMATE=1) and repairs again on that; there are no clock
# or IR moves.
ECO4_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco4
ECO4_SETTINGS = FLOW_VARIANT=eco4 BRX_ECO_SOURCE=$(CURDIR)/$(ECO3_RESULTS) \
  BRX_ECO_SETUP_MARGIN=10 BRX_ECO_HOLD_MARGIN=10 BRX_ECO_SLEW_MARGIN=10 \
  BRX_ECO_SHIFT_INPUT_MARGIN=25 BRX_ECO_REESTIMATE=1

eco4: $(FLOW_STAMPS)/eco4

$(FLOW_STAMPS)/eco4.sum: flow/spef_filter.py
$(FLOW_STAMPS)/eco4.sum: SUM_SETTINGS = $(ECO4_SETTINGS)

$(FLOW_STAMPS)/eco4: $(FLOW_STAMPS)/eco3 $(FLOW_STAMPS)/eco4.sum
	rm -rf $(ECO4_RESULTS)
	mkdir -p $(ECO4_RESULTS)
	cp $(ECO3_RESULTS)/1_2_yosys.v $(ECO4_RESULTS)/
	cp $(ECO3_RESULTS)/6_final.odb $(ECO4_RESULTS)/6_0_eco_clock.odb
	$(ORFS_HOLD) $(ECO4_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO4_RESULTS)/6_0_eco_func.odb
	$(ORFS_HOLD) $(ECO4_SETTINGS) CORNERS=fast BRX_ECO_SHIFT_STEP=fast RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_fast run
	test -f $(ECO4_RESULTS)/6_0_eco_shift_fast.odb
	$(ORFS_HOLD) $(ECO4_SETTINGS) CORNERS=slow BRX_ECO_SHIFT_STEP=slow RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_slow run
	test -f $(ECO4_RESULTS)/6_0_eco.odb
	rm -f $(ECO4_RESULTS)/6_0_eco_kept.spef
	for pass in 1 2 3; do \
	  $(ORFS_HOLD) $(ECO4_SETTINGS) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$pass run || exit 1; \
	  $(ORFS_HOLD) $(ECO4_SETTINGS) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_droute.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_droute_$$pass run || exit 1; \
	  test -f $(ECO4_RESULTS)/6_1_fill.odb && break; \
	done
	test -f $(ECO4_RESULTS)/6_1_fill.odb
	openroad -python -no_init -exit flow/eco_compare.py $(ECO3_RESULTS)/6_final.odb \
	  $(ECO4_RESULTS)/6_0_eco.odb $(ECO4_RESULTS)/6_1_fill.odb $(ECO4_RESULTS)/eco_nets.txt \
	  | tee $(FLOW_BUILD)/eco4_compare.txt
	$(ORFS_HOLD) FLOW_VARIANT=eco4 do-6_final.sdc do-6_report
	$(ORFS_HOLD) FLOW_VARIANT=eco4 do-gds
	mkdir -p build/brx
	cp $(ECO4_RESULTS)/1_2_yosys.v build/brx/synth.v
	cp $(ECO4_RESULTS)/6_final.odb build/brx/final.odb
	cp $(ECO4_RESULTS)/6_final.gds build/brx/final.gds
	cp $(ECO4_RESULTS)/6_final.v build/brx/final.v
	touch $@

# A fifth round on r012's extraction, where the fourth round's changed nets
# are now extracted. Sign-off of r012 failed setup at SS on two causes: a
# repair buffer at the far end of a 92 um net, which this round's repair
# sees with its wire, and a shift hold cell that the earlier rounds put at
# an SRAM's origin, 50 um from the pin that it drives. With
# BRX_ECO_MACRO_PIN = 1, such cells move beside their pin and new ones are
# put there. The estimate of changed nets is scaled by 1.25 on resistance
# and capacitance (BRX_ECO_WIRE_SCALE, fitted on the fourth round's nets;
# flow/modes.tcl). The repair runs one step a session (flow/eco_steps.tcl),
# each on a fresh estimate of every net changed so far. Its sign-off read
# setup 4.4 ps worse than r012's, so it was not taken: this round leaves
# build/brx as it is, and the seventh round starts from r012 again
# (runs/r013_eco_round5.rst).
ECO5_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco5
ECO5_SETTINGS = FLOW_VARIANT=eco5 BRX_ECO_SOURCE=$(CURDIR)/$(ECO4_RESULTS) \
  BRX_ECO_SETUP_MARGIN=10 BRX_ECO_HOLD_MARGIN=10 BRX_ECO_SLEW_MARGIN=10 \
  BRX_ECO_SHIFT_INPUT_MARGIN=25 BRX_ECO_REESTIMATE=1 BRX_ECO_MACRO_PIN=1 \
  BRX_ECO_WIRE_SCALE=1.25

eco5: $(FLOW_STAMPS)/eco5

$(FLOW_STAMPS)/eco5.sum: flow/eco_steps.tcl flow/eco_shift.tcl flow/modes.tcl
$(FLOW_STAMPS)/eco5.sum: SUM_SETTINGS = $(ECO5_SETTINGS)

$(FLOW_STAMPS)/eco5: $(FLOW_STAMPS)/eco4 $(FLOW_STAMPS)/eco5.sum
	rm -rf $(ECO5_RESULTS)
	mkdir -p $(ECO5_RESULTS)
	cp $(ECO4_RESULTS)/1_2_yosys.v $(ECO5_RESULTS)/
	cp $(ECO4_RESULTS)/6_final.odb $(ECO5_RESULTS)/6_0_eco_clock.odb
	for step in move setup setup2 hold final; do \
	  $(ORFS_HOLD) $(ECO5_SETTINGS) BRX_ECO_STEP=$$step RUN_SCRIPT=$(CURDIR)/flow/eco_steps.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_$$step run || exit 1; \
	done
	test -f $(ECO5_RESULTS)/6_0_eco_func.odb
	$(ORFS_HOLD) $(ECO5_SETTINGS) CORNERS=fast BRX_ECO_SHIFT_STEP=fast RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_fast run
	test -f $(ECO5_RESULTS)/6_0_eco_shift_fast.odb
	$(ORFS_HOLD) $(ECO5_SETTINGS) CORNERS=slow BRX_ECO_SHIFT_STEP=slow RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_slow run
	test -f $(ECO5_RESULTS)/6_0_eco.odb
	rm -f $(ECO5_RESULTS)/6_0_eco_kept.spef
	for pass in 1 2 3; do \
	  $(ORFS_HOLD) $(ECO5_SETTINGS) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$pass run || exit 1; \
	  $(ORFS_HOLD) $(ECO5_SETTINGS) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_droute.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_droute_$$pass run || exit 1; \
	  test -f $(ECO5_RESULTS)/6_1_fill.odb && break; \
	done
	test -f $(ECO5_RESULTS)/6_1_fill.odb
	openroad -python -no_init -exit flow/eco_compare.py $(ECO4_RESULTS)/6_final.odb \
	  $(ECO5_RESULTS)/6_0_eco.odb $(ECO5_RESULTS)/6_1_fill.odb $(ECO5_RESULTS)/eco_nets.txt \
	  | tee $(FLOW_BUILD)/eco5_compare.txt
	$(ORFS_HOLD) FLOW_VARIANT=eco5 do-6_final.sdc do-6_report
	$(ORFS_HOLD) FLOW_VARIANT=eco5 do-gds
	touch $@

# A sixth round on r013's extraction: setup repair by sizing and Vt swap
# alone (flow/eco_size.tcl), so that every net keeps its extracted
# parasitics, then the shift hold step and the route as before. With
# OpenROAD 26Q2 this round does not run: its first resize stops OpenROAD
# with signal 11 in grt::GlobalRouter::addDirtyNet (from
# GRouteDbCbk::instItermsDirty in dbInst::swapMaster), with and without the
# source round's guides (runs/r013_eco_round5.rst). It is in no other
# target's chain.
ECO6_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco6
ECO6_SETTINGS = FLOW_VARIANT=eco6 BRX_ECO_SOURCE=$(CURDIR)/$(ECO5_RESULTS) \
  BRX_ECO_SETUP_MARGIN=10 BRX_ECO_HOLD_MARGIN=10 BRX_ECO_SLEW_MARGIN=10 \
  BRX_ECO_SHIFT_INPUT_MARGIN=25 BRX_ECO_MACRO_PIN=1 BRX_ECO_WIRE_SCALE=1.25

eco6: $(FLOW_STAMPS)/eco6

$(FLOW_STAMPS)/eco6.sum: flow/eco_clear.tcl flow/eco_size.tcl
$(FLOW_STAMPS)/eco6.sum: SUM_SETTINGS = $(ECO6_SETTINGS)

$(FLOW_STAMPS)/eco6: $(FLOW_STAMPS)/eco5 $(FLOW_STAMPS)/eco6.sum
	rm -rf $(ECO6_RESULTS)
	mkdir -p $(ECO6_RESULTS)
	cp $(ECO5_RESULTS)/1_2_yosys.v $(ECO6_RESULTS)/
	BRX_ECO_CLEAR_IN=$(ECO5_RESULTS)/6_final.odb BRX_ECO_CLEAR_OUT=$(ECO6_RESULTS)/6_0_eco_clear.odb \
	  openroad -no_init -exit flow/eco_clear.tcl > $(ECO6_RESULTS)/eco_clear.log 2>&1
	$(ORFS_HOLD) $(ECO6_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco_size.tcl RUN_LOG_NAME_STEM=6_0_eco_size run
	test -f $(ECO6_RESULTS)/6_0_eco_func.odb
	$(ORFS_HOLD) $(ECO6_SETTINGS) CORNERS=fast BRX_ECO_SHIFT_STEP=fast RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_fast run
	test -f $(ECO6_RESULTS)/6_0_eco_shift_fast.odb
	$(ORFS_HOLD) $(ECO6_SETTINGS) CORNERS=slow BRX_ECO_SHIFT_STEP=slow RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_slow run
	test -f $(ECO6_RESULTS)/6_0_eco.odb
	for pass in 1 2 3; do \
	  $(ORFS_HOLD) $(ECO6_SETTINGS) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$pass run || exit 1; \
	  $(ORFS_HOLD) $(ECO6_SETTINGS) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_droute.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_droute_$$pass run || exit 1; \
	  test -f $(ECO6_RESULTS)/6_1_fill.odb && break; \
	done
	test -f $(ECO6_RESULTS)/6_1_fill.odb
	openroad -python -no_init -exit flow/eco_compare.py $(ECO5_RESULTS)/6_final.odb \
	  $(ECO6_RESULTS)/6_0_eco.odb $(ECO6_RESULTS)/6_1_fill.odb $(ECO6_RESULTS)/eco_nets.txt \
	  | tee $(FLOW_BUILD)/eco6_compare.txt
	$(ORFS_HOLD) FLOW_VARIANT=eco6 do-6_final.sdc do-6_report
	$(ORFS_HOLD) FLOW_VARIANT=eco6 do-gds
	touch $@

# A seventh round on r012 (eco4): the combinational cells of the paths
# within BRX_ECO_LAYER_SLACK ps of failing setup, on the source round's
# extraction (flow/eco_paths.tcl), move to where their nets are shortest
# (flow/eco_move.tcl), and the ECO route lays their nets again around every
# unchanged wire.
ECO7_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco7
ECO7_SETTINGS = FLOW_VARIANT=eco7 BRX_ECO_SOURCE=$(CURDIR)/$(ECO4_RESULTS) \
  BRX_ECO_LAYER_SLACK=15 BRX_ECO_MOVE_GAIN=5

eco7: $(FLOW_STAMPS)/eco7

$(FLOW_STAMPS)/eco7.sum: flow/eco_paths.tcl flow/eco_move.tcl
$(FLOW_STAMPS)/eco7.sum: SUM_SETTINGS = $(ECO7_SETTINGS)

$(FLOW_STAMPS)/eco7: $(FLOW_STAMPS)/eco4 $(FLOW_STAMPS)/eco7.sum
	rm -rf $(ECO7_RESULTS)
	mkdir -p $(ECO7_RESULTS)
	cp $(ECO4_RESULTS)/1_2_yosys.v $(ECO7_RESULTS)/
	cp $(ECO4_RESULTS)/6_final.sdc $(ECO7_RESULTS)/6_1_fill.sdc
	cp $(ECO4_RESULTS)/6_final.sdc $(ECO7_RESULTS)/5_route.sdc
	$(ORFS_HOLD) $(ECO7_SETTINGS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/eco_paths.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_paths run
	$(ORFS_HOLD) $(ECO7_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco_move.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_move run
	test -f $(ECO7_RESULTS)/6_0_eco.odb
	for pass in 1 2 3; do \
	  $(ORFS_HOLD) $(ECO7_SETTINGS) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$pass run || exit 1; \
	  $(ORFS_HOLD) $(ECO7_SETTINGS) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_droute.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_droute_$$pass run || exit 1; \
	  test -f $(ECO7_RESULTS)/6_1_fill.odb && break; \
	done
	test -f $(ECO7_RESULTS)/6_1_fill.odb
	openroad -python -no_init -exit flow/eco_compare.py $(ECO4_RESULTS)/6_final.odb \
	  $(ECO7_RESULTS)/6_0_eco.odb $(ECO7_RESULTS)/6_1_fill.odb $(ECO7_RESULTS)/eco_nets.txt \
	  | tee $(FLOW_BUILD)/eco7_compare.txt
	$(ORFS_HOLD) FLOW_VARIANT=eco7 do-6_final.sdc do-6_report
	$(ORFS_HOLD) FLOW_VARIANT=eco7 do-gds
	touch $@

# bad input for the apply step's check: a swap between two drive
# strengths, whose outlines differ, must stop it
eco8-bad: $(FLOW_STAMPS)/eco7
	rm -rf $(FLOW_BUILD)/results/asap7/brx/eco8_bad
	mkdir -p $(FLOW_BUILD)/results/asap7/brx/eco8_bad
	name=$$(awk '$$3 == "BUFx2_ASAP7_75t_SL" { print $$1; exit }' $(ECO8_RESULTS)/6_0_eco_vt_swaps.txt) && \
	  test -n "$$name" && \
	  echo "$$name BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL" > $(FLOW_BUILD)/results/asap7/brx/eco8_bad/6_0_eco_vt_swaps.txt
	! $(ORFS_HOLD) FLOW_VARIANT=eco8_bad BRX_ECO_SOURCE=$(CURDIR)/$(ECO8_RESULTS) BRX_ECO_VT_STEP=apply \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt_apply run > $(FLOW_BUILD)/eco8_bad.log 2>&1
	grep -q "differ in outline, pins or obstructions" $(FLOW_BUILD)/eco8_bad.log

# The layer trial on r012 (eco4), which changes no cell and is in no other
# target's chain: the long nets of the same paths (flow/eco_layers.py picks
# those whose routed resistance would fall by 400 ohm or more) lose their
# wires and the ECO route's first pass lays them on BRX_ECO_SIGNAL_LAYERS
# only, with the pin access guides widened (flow/eco_guides.py). With
# OpenROAD 26Q2 it does not finish: the detailed router stops in its first
# iteration (DRT-0255, no path from a pin to the upper layers) on 19 of 45
# nets with M4-M7 and on 10 with M6-M7. With M2-M7 the same nets passed
# that iteration (351 violations left to clear); that trial was stopped
# there by hand.
ECOL_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco_layers
ECOL_SETTINGS = FLOW_VARIANT=eco_layers BRX_ECO_SOURCE=$(CURDIR)/$(ECO4_RESULTS) \
  BRX_ECO_LAYER_SLACK=15 BRX_ECO_SIGNAL_LAYERS=$(ECOL_LAYERS)
ECOL_LAYERS = M4-M7
ECOL_GUIDE_MARGIN = 3

eco-layers: $(FLOW_STAMPS)/eco4 flow/eco_paths.tcl flow/eco_layers.py flow/eco_route.tcl flow/eco_guides.py
	rm -rf $(ECOL_RESULTS)
	mkdir -p $(ECOL_RESULTS)
	cp $(ECO4_RESULTS)/1_2_yosys.v $(ECOL_RESULTS)/
	cp $(ECO4_RESULTS)/6_final.sdc $(ECOL_RESULTS)/6_1_fill.sdc
	cp $(ECO4_RESULTS)/6_final.sdc $(ECOL_RESULTS)/5_route.sdc
	$(ORFS_HOLD) $(ECOL_SETTINGS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/eco_paths.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_paths run
	openroad -python -no_init -exit flow/eco_layers.py $(ECO4_RESULTS)/6_final.odb \
	  $(ECOL_RESULTS)/6_0_eco_layer_candidates.txt $(ECOL_RESULTS)/6_0_eco.odb \
	  $(ECOL_RESULTS)/6_0_eco_layer_nets.txt
	$(ORFS_HOLD) $(ECOL_SETTINGS) BRX_ECO_PASS=1 RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_route_1 run
	openroad -python -no_init -exit flow/eco_guides.py $(ECOL_RESULTS)/6_0_eco_grt.odb \
	  $(ECOL_RESULTS)/6_0_eco_layer_nets.txt $(firstword $(subst -, ,$(ECOL_LAYERS))) $(ECOL_GUIDE_MARGIN)
	$(ORFS_HOLD) $(ECOL_SETTINGS) BRX_ECO_PASS=1 RUN_SCRIPT=$(CURDIR)/flow/eco_droute.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_droute_1 run

# An eighth round on the seventh's extraction, which changes no wire: the
# data cells on the paths within BRX_ECO_VT_SLACK ps of failing setup go to
# SLVT, unless a hold path through them then comes under
# BRX_ECO_VT_HOLD_MARGIN ps at FF, in the functional or the shift
# constraints (flow/eco_vt.tcl). The kit's flavours share outline, pins and
# obstructions, which the apply step checks for every swap, so the routing
# stays as it is and only the GDS is written again.
ECO8_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco8
ECO8_SETTINGS = FLOW_VARIANT=eco8 BRX_ECO_SOURCE=$(CURDIR)/$(ECO7_RESULTS) \
  BRX_ECO_VT_SLACK=15 BRX_ECO_VT_HOLD_MARGIN=10

eco8: $(FLOW_STAMPS)/eco8

$(FLOW_STAMPS)/eco8.sum: flow/eco_vt.tcl
$(FLOW_STAMPS)/eco8.sum: SUM_SETTINGS = $(ECO8_SETTINGS)

$(FLOW_STAMPS)/eco8: $(FLOW_STAMPS)/eco7 $(FLOW_STAMPS)/eco8.sum
	rm -rf $(ECO8_RESULTS)
	mkdir -p $(ECO8_RESULTS)
	cp $(ECO7_RESULTS)/1_2_yosys.v $(ECO8_RESULTS)/
	cp $(ECO7_RESULTS)/6_final.sdc $(ECO8_RESULTS)/6_1_fill.sdc
	cp $(ECO7_RESULTS)/6_final.sdc $(ECO8_RESULTS)/5_route.sdc
	$(ORFS_HOLD) $(ECO8_SETTINGS) CORNERS=slow BRX_ECO_VT_STEP=pick RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_vt_pick run
	$(ORFS_HOLD) $(ECO8_SETTINGS) CORNERS=fast BRX_ECO_VT_STEP=hold BRX_ECO_VT_MODE=func \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt_hold_func run
	$(ORFS_HOLD) $(ECO8_SETTINGS) CORNERS=fast BRX_ECO_VT_STEP=hold BRX_ECO_VT_MODE=shift \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt_hold_shift run
	$(ORFS_HOLD) $(ECO8_SETTINGS) BRX_ECO_VT_STEP=apply RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_vt_apply run
	test -f $(ECO8_RESULTS)/6_1_fill.odb
	$(ORFS_HOLD) FLOW_VARIANT=eco8 do-6_final.sdc do-6_report
	$(ORFS_HOLD) FLOW_VARIANT=eco8 do-gds
	mkdir -p build/brx
	cp $(ECO8_RESULTS)/1_2_yosys.v build/brx/synth.v
	cp $(ECO8_RESULTS)/6_final.odb build/brx/final.odb
	cp $(ECO8_RESULTS)/6_final.gds build/brx/final.gds
	cp $(ECO8_RESULTS)/6_final.v build/brx/final.v
	touch $@

# Two rounds on r014 (eco8), whose result is the final database (r015). The
# ninth moves the branch buffers of the latest clock sinks to the middle of
# their loads (flow/eco_clock_tail.tcl) and routes their nets; the tenth
# repairs hold, slew and shift hold on the ninth's extraction, as the fourth
# did, with no setup margin, so that setup repair leaves the paths that the
# seventh and eighth rounds closed as they are. Shift hold cells in front of
# an SRAM pin go beside the pin (BRX_ECO_MACRO_PIN = 1, flow/modes.tcl):
# without it, the first run of this round put an HB4 at the origin of
# u_mpcp0.u_qstate's SRAM, 15.6 fF of wire from wd_in[73], and the flow's
# extraction then read -80.2 ps of setup at SS on that pin.
ECO9_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco9
ECO9_SETTINGS = FLOW_VARIANT=eco9 BRX_ECO_SOURCE=$(CURDIR)/$(ECO8_RESULTS) \
  BRX_TAIL_CLOCKS="core_clk lane_clk_b" BRX_TAIL_WINDOW=20 BRX_TAIL_GAIN=25

eco9: $(FLOW_STAMPS)/eco9

$(FLOW_STAMPS)/eco9.sum: flow/eco_clock_tail.tcl
$(FLOW_STAMPS)/eco9.sum: SUM_SETTINGS = $(ECO9_SETTINGS)

$(FLOW_STAMPS)/eco9: $(FLOW_STAMPS)/eco8 $(FLOW_STAMPS)/eco9.sum
	rm -rf $(ECO9_RESULTS)
	mkdir -p $(ECO9_RESULTS)
	cp $(ECO8_RESULTS)/1_2_yosys.v $(ECO9_RESULTS)/
	cp $(ECO8_RESULTS)/6_final.sdc $(ECO9_RESULTS)/6_1_fill.sdc
	cp $(ECO8_RESULTS)/6_final.sdc $(ECO9_RESULTS)/5_route.sdc
	$(ORFS_HOLD) $(ECO9_SETTINGS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/eco_clock_tail.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_tail run
	test -f $(ECO9_RESULTS)/6_0_eco.odb
	for pass in 1 2 3; do \
	  $(ORFS_HOLD) $(ECO9_SETTINGS) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$pass run || exit 1; \
	  $(ORFS_HOLD) $(ECO9_SETTINGS) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_droute.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_droute_$$pass run || exit 1; \
	  test -f $(ECO9_RESULTS)/6_1_fill.odb && break; \
	done
	test -f $(ECO9_RESULTS)/6_1_fill.odb
	openroad -python -no_init -exit flow/eco_compare.py $(ECO8_RESULTS)/6_final.odb \
	  $(ECO9_RESULTS)/6_0_eco.odb $(ECO9_RESULTS)/6_1_fill.odb $(ECO9_RESULTS)/eco_nets.txt \
	  | tee $(FLOW_BUILD)/eco9_compare.txt
	$(ORFS_HOLD) FLOW_VARIANT=eco9 do-6_final.sdc do-6_report
	touch $@

ECO10_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco10
ECO10_SETTINGS = FLOW_VARIANT=eco10 BRX_ECO_SOURCE=$(CURDIR)/$(ECO9_RESULTS) \
  BRX_ECO_SETUP_MARGIN=0 BRX_ECO_HOLD_MARGIN=10 BRX_ECO_SLEW_MARGIN=10 \
  BRX_ECO_SHIFT_INPUT_MARGIN=25 BRX_ECO_REESTIMATE=1 BRX_ECO_MACRO_PIN=1

eco10: $(FLOW_STAMPS)/eco10

$(FLOW_STAMPS)/eco10.sum: SUM_SETTINGS = $(ECO10_SETTINGS)

$(FLOW_STAMPS)/eco10: $(FLOW_STAMPS)/eco9 $(FLOW_STAMPS)/eco10.sum
	rm -rf $(ECO10_RESULTS)
	mkdir -p $(ECO10_RESULTS)
	cp $(ECO9_RESULTS)/1_2_yosys.v $(ECO10_RESULTS)/
	cp $(ECO9_RESULTS)/6_final.odb $(ECO10_RESULTS)/6_0_eco_clock.odb
	$(ORFS_HOLD) $(ECO10_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO10_RESULTS)/6_0_eco_func.odb
	$(ORFS_HOLD) $(ECO10_SETTINGS) CORNERS=fast BRX_ECO_SHIFT_STEP=fast RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_fast run
	test -f $(ECO10_RESULTS)/6_0_eco_shift_fast.odb
	$(ORFS_HOLD) $(ECO10_SETTINGS) CORNERS=slow BRX_ECO_SHIFT_STEP=slow RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_slow run
	test -f $(ECO10_RESULTS)/6_0_eco.odb
	rm -f $(ECO10_RESULTS)/6_0_eco_kept.spef
	for pass in 1 2 3; do \
	  $(ORFS_HOLD) $(ECO10_SETTINGS) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$pass run || exit 1; \
	  $(ORFS_HOLD) $(ECO10_SETTINGS) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_droute.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_droute_$$pass run || exit 1; \
	  test -f $(ECO10_RESULTS)/6_1_fill.odb && break; \
	done
	test -f $(ECO10_RESULTS)/6_1_fill.odb
	openroad -python -no_init -exit flow/eco_compare.py $(ECO9_RESULTS)/6_final.odb \
	  $(ECO10_RESULTS)/6_0_eco.odb $(ECO10_RESULTS)/6_1_fill.odb $(ECO10_RESULTS)/eco_nets.txt \
	  | tee $(FLOW_BUILD)/eco10_compare.txt
	$(ORFS_HOLD) FLOW_VARIANT=eco10 do-6_final.sdc do-6_report
	$(ORFS_HOLD) FLOW_VARIANT=eco10 do-gds
	mkdir -p build/brx
	cp $(ECO10_RESULTS)/1_2_yosys.v build/brx/synth.v
	cp $(ECO10_RESULTS)/6_final.odb build/brx/final.odb
	cp $(ECO10_RESULTS)/6_final.gds build/brx/final.gds
	cp $(ECO10_RESULTS)/6_final.v build/brx/final.v
	touch $@

# scan_clk balance on r015, five rounds (run r017), not yet the final
# database: the eleventh moves the lane_clk_b branch buffers of the latest
# lane pair B sinks to the middle of their loads, as the ninth did for
# core_clk (flow/eco_clock_tail.tcl, only buffers whose latest sink lies
# within 12 ps of the tree's latest at SS); the twelfth gives the earliest
# leaves of the core_clk and lane pair B trees a slower Vt and puts a chain
# of cells on scan_clk's branch to the ring_clk and lane roots
# (flow/eco_scan_clock.tcl, design step); the thirteenth keeps each chain's
# first cell and its branch net's wires and chooses the cells after it again
# on the twelfth round's extraction where a tree lies outside its window
# (trim step); the fourteenth swaps the Vt of up to two cells that only
# scan_clk passes, with no new wire (vt step); the fifteenth repairs hold,
# slew and shift hold as the tenth did.
SCAN_CHAIN_CELLS = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
  BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL \
  HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL BUFx4_ASAP7_75t_L
SCAN_BALANCE = BRX_SCAN_SKEW=80 BRX_SCAN_KEEP=u_core_clk_mux.u_mux BRX_SCAN_CELLS="$(SCAN_CHAIN_CELLS)" \
  BRX_SCAN_EARLY_QUANTILE=0.01 BRX_SCAN_CHAIN=7

# one ECO round's route, compare and finishing report: $(1) settings,
# $(2) results, $(3) source results, $(4) variant, $(5) stamp name
# (a recipe expands $(call) once, so the shell's $pass is written $$pass;
# with $$$$pass the shell read its own process id, and the first pass
# looked for a database of a later pass)
define ECO_ROUTE_ROUND
	for pass in 1 2 3; do \
	  $(ORFS_HOLD) $(1) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$pass run || exit 1; \
	  $(ORFS_HOLD) $(1) BRX_ECO_PASS=$$pass RUN_SCRIPT=$(CURDIR)/flow/eco_droute.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_droute_$$pass run || exit 1; \
	  test -f $(2)/6_1_fill.odb && break; \
	done
	test -f $(2)/6_1_fill.odb
	openroad -python -no_init -exit flow/eco_compare.py $(3)/6_final.odb \
	  $(2)/6_0_eco.odb $(2)/6_1_fill.odb $(2)/eco_nets.txt \
	  | tee $(FLOW_BUILD)/$(5)_compare.txt
	$(ORFS_HOLD) FLOW_VARIANT=$(4) do-6_final.sdc do-6_report
endef

ECO11_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco11
ECO11_SETTINGS = FLOW_VARIANT=eco11 BRX_ECO_SOURCE=$(CURDIR)/$(ECO10_RESULTS) \
  BRX_TAIL_CLOCKS="lane_clk_b" BRX_TAIL_WINDOW=12 BRX_TAIL_GAIN=25
eco11: $(FLOW_STAMPS)/eco11
$(FLOW_STAMPS)/eco11.sum: flow/eco_clock_tail.tcl
$(FLOW_STAMPS)/eco11.sum: SUM_SETTINGS = $(ECO11_SETTINGS)
$(FLOW_STAMPS)/eco11: $(FLOW_STAMPS)/eco10 $(FLOW_STAMPS)/eco11.sum
	rm -rf $(ECO11_RESULTS)
	mkdir -p $(ECO11_RESULTS)
	cp $(ECO10_RESULTS)/1_2_yosys.v $(ECO11_RESULTS)/
	cp $(ECO10_RESULTS)/6_final.sdc $(ECO11_RESULTS)/6_1_fill.sdc
	cp $(ECO10_RESULTS)/6_final.sdc $(ECO11_RESULTS)/5_route.sdc
	$(ORFS_HOLD) $(ECO11_SETTINGS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/eco_clock_tail.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_tail run
	test -f $(ECO11_RESULTS)/6_0_eco.odb
	$(call ECO_ROUTE_ROUND,$(ECO11_SETTINGS),$(ECO11_RESULTS),$(ECO10_RESULTS),eco11,eco11)
	touch $@

ECO12_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco12
ECO12_SETTINGS = FLOW_VARIANT=eco12 BRX_ECO_SOURCE=$(CURDIR)/$(ECO11_RESULTS) $(SCAN_BALANCE) \
  BRX_SCAN_STEP=design BRX_SCAN_EARLY_ROOTS="u_core_clk_mux.u_mux u_mux_b.u_out"
eco12: $(FLOW_STAMPS)/eco12
$(FLOW_STAMPS)/eco12.sum: flow/eco_scan_clock.tcl
$(FLOW_STAMPS)/eco12.sum: SUM_SETTINGS = $(ECO12_SETTINGS)
$(FLOW_STAMPS)/eco12: $(FLOW_STAMPS)/eco11 $(FLOW_STAMPS)/eco12.sum
	rm -rf $(ECO12_RESULTS)
	mkdir -p $(ECO12_RESULTS)
	cp $(ECO11_RESULTS)/1_2_yosys.v $(ECO12_RESULTS)/
	cp $(ECO11_RESULTS)/6_final.sdc $(ECO12_RESULTS)/6_1_fill.sdc
	cp $(ECO11_RESULTS)/6_final.sdc $(ECO12_RESULTS)/5_route.sdc
	$(ORFS_HOLD) $(ECO12_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco_scan_clock.tcl RUN_LOG_NAME_STEM=6_0_eco_scan run
	test -f $(ECO12_RESULTS)/6_0_eco.odb
	$(call ECO_ROUTE_ROUND,$(ECO12_SETTINGS),$(ECO12_RESULTS),$(ECO11_RESULTS),eco12,eco12)
	touch $@

ECO13_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco13
ECO13_SETTINGS = FLOW_VARIANT=eco13 BRX_ECO_SOURCE=$(CURDIR)/$(ECO12_RESULTS) $(SCAN_BALANCE) \
  BRX_SCAN_STEP=trim BRX_SCAN_EARLY_ROOTS=""
eco13: $(FLOW_STAMPS)/eco13
$(FLOW_STAMPS)/eco13.sum: flow/eco_scan_clock.tcl
$(FLOW_STAMPS)/eco13.sum: SUM_SETTINGS = $(ECO13_SETTINGS)
$(FLOW_STAMPS)/eco13: $(FLOW_STAMPS)/eco12 $(FLOW_STAMPS)/eco13.sum
	rm -rf $(ECO13_RESULTS)
	mkdir -p $(ECO13_RESULTS)
	cp $(ECO12_RESULTS)/1_2_yosys.v $(ECO13_RESULTS)/
	cp $(ECO12_RESULTS)/6_final.sdc $(ECO13_RESULTS)/6_1_fill.sdc
	cp $(ECO12_RESULTS)/6_final.sdc $(ECO13_RESULTS)/5_route.sdc
	$(ORFS_HOLD) $(ECO13_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco_scan_clock.tcl RUN_LOG_NAME_STEM=6_0_eco_scan run
	test -f $(ECO13_RESULTS)/6_0_eco.odb
	$(call ECO_ROUTE_ROUND,$(ECO13_SETTINGS),$(ECO13_RESULTS),$(ECO12_RESULTS),eco13,eco13)
	touch $@

ECO14_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco14
ECO14_SETTINGS = FLOW_VARIANT=eco14 BRX_ECO_SOURCE=$(CURDIR)/$(ECO13_RESULTS) $(SCAN_BALANCE) \
  BRX_SCAN_STEP=vt BRX_SCAN_EARLY_ROOTS=""
eco14: $(FLOW_STAMPS)/eco14
$(FLOW_STAMPS)/eco14.sum: flow/eco_scan_clock.tcl
$(FLOW_STAMPS)/eco14.sum: SUM_SETTINGS = $(ECO14_SETTINGS)
$(FLOW_STAMPS)/eco14: $(FLOW_STAMPS)/eco13 $(FLOW_STAMPS)/eco14.sum
	rm -rf $(ECO14_RESULTS)
	mkdir -p $(ECO14_RESULTS)
	cp $(ECO13_RESULTS)/1_2_yosys.v $(ECO14_RESULTS)/
	cp $(ECO13_RESULTS)/6_final.sdc $(ECO14_RESULTS)/6_1_fill.sdc
	cp $(ECO13_RESULTS)/6_final.sdc $(ECO14_RESULTS)/5_route.sdc
	$(ORFS_HOLD) $(ECO14_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco_scan_clock.tcl RUN_LOG_NAME_STEM=6_0_eco_scan_vt run
	test -f $(ECO14_RESULTS)/6_1_fill.odb
	$(ORFS_HOLD) FLOW_VARIANT=eco14 do-6_final.sdc do-6_report
	touch $@

ECO15_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco15
ECO15_SETTINGS = FLOW_VARIANT=eco15 BRX_ECO_SOURCE=$(CURDIR)/$(ECO14_RESULTS) \
  BRX_ECO_SETUP_MARGIN=0 BRX_ECO_HOLD_MARGIN=10 BRX_ECO_SLEW_MARGIN=10 \
  BRX_ECO_SHIFT_INPUT_MARGIN=25 BRX_ECO_REESTIMATE=1 BRX_ECO_MACRO_PIN=1
eco15: $(FLOW_STAMPS)/eco15
$(FLOW_STAMPS)/eco15.sum: SUM_SETTINGS = $(ECO15_SETTINGS)
$(FLOW_STAMPS)/eco15: $(FLOW_STAMPS)/eco14 $(FLOW_STAMPS)/eco15.sum
	rm -rf $(ECO15_RESULTS)
	mkdir -p $(ECO15_RESULTS)
	cp $(ECO14_RESULTS)/1_2_yosys.v $(ECO15_RESULTS)/
	cp $(ECO14_RESULTS)/6_final.odb $(ECO15_RESULTS)/6_0_eco_clock.odb
	$(ORFS_HOLD) $(ECO15_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO15_RESULTS)/6_0_eco_func.odb
	$(ORFS_HOLD) $(ECO15_SETTINGS) CORNERS=fast BRX_ECO_SHIFT_STEP=fast RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_fast run
	test -f $(ECO15_RESULTS)/6_0_eco_shift_fast.odb
	$(ORFS_HOLD) $(ECO15_SETTINGS) CORNERS=slow BRX_ECO_SHIFT_STEP=slow RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_slow run
	test -f $(ECO15_RESULTS)/6_0_eco.odb
	rm -f $(ECO15_RESULTS)/6_0_eco_kept.spef
	$(call ECO_ROUTE_ROUND,$(ECO15_SETTINGS),$(ECO15_RESULTS),$(ECO14_RESULTS),eco15,eco15)
	$(ORFS_HOLD) FLOW_VARIANT=eco15 do-gds
	touch $@

# The sixteenth round repairs shift hold again, with each clock gate's test
# enable held at 0 in the shift sessions (BRX_ECO_SHIFT_GATES), so that the
# registers behind the lane clock gates are timed there as sign-off times
# them, and the mean clock arrival that the shift port budgets count from
# includes them. On the fifteenth round, sign-off failed one such register,
# the chain head on scan_in[13] in lane pair B's tree, which the flow's shift
# sessions had left untimed (runs/r017).
ECO16_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco16
ECO16_SETTINGS = FLOW_VARIANT=eco16 BRX_ECO_SOURCE=$(CURDIR)/$(ECO15_RESULTS) \
  BRX_ECO_SETUP_MARGIN=0 BRX_ECO_HOLD_MARGIN=10 BRX_ECO_SLEW_MARGIN=10 \
  BRX_ECO_SHIFT_INPUT_MARGIN=25 BRX_ECO_REESTIMATE=1 BRX_ECO_MACRO_PIN=1 BRX_ECO_SHIFT_GATES=1
eco16: $(FLOW_STAMPS)/eco16
$(FLOW_STAMPS)/eco16.sum: SUM_SETTINGS = $(ECO16_SETTINGS)
$(FLOW_STAMPS)/eco16: $(FLOW_STAMPS)/eco15 $(FLOW_STAMPS)/eco16.sum
	rm -rf $(ECO16_RESULTS)
	mkdir -p $(ECO16_RESULTS)
	cp $(ECO15_RESULTS)/1_2_yosys.v $(ECO16_RESULTS)/
	cp $(ECO15_RESULTS)/6_final.odb $(ECO16_RESULTS)/6_0_eco_clock.odb
	$(ORFS_HOLD) $(ECO16_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO16_RESULTS)/6_0_eco_func.odb
	$(ORFS_HOLD) $(ECO16_SETTINGS) CORNERS=fast BRX_ECO_SHIFT_STEP=fast RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_fast run
	test -f $(ECO16_RESULTS)/6_0_eco_shift_fast.odb
	$(ORFS_HOLD) $(ECO16_SETTINGS) CORNERS=slow BRX_ECO_SHIFT_STEP=slow RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_slow run
	test -f $(ECO16_RESULTS)/6_0_eco.odb
	rm -f $(ECO16_RESULTS)/6_0_eco_kept.spef
	$(call ECO_ROUTE_ROUND,$(ECO16_SETTINGS),$(ECO16_RESULTS),$(ECO15_RESULTS),eco16,eco16)
	$(ORFS_HOLD) FLOW_VARIANT=eco16 do-gds
	touch $@

# One ECO round on the routed repaired RTL (run r020's route and finishing
# stage). The finishing stage's IR report reads 2.33% on VDD (limit 2%), so
# the round starts with the IR step of the third round (flow/eco_ir.tcl),
# and the nets on the buffers that it moves take the placement estimate
# (BRX_ECO_IR_ESTIMATE). Then slew, setup and hold repair on the finishing
# stage's extraction, with every changed net estimated again
# (BRX_ECO_REESTIMATE), shift hold in one session for each corner with the
# clock gates' test enables held at 0 (BRX_ECO_SHIFT_GATES), shift hold
# cells in front of an SRAM pin beside the pin (BRX_ECO_MACRO_PIN), then
# the ECO route. The settings are the
# sixteenth round's, with a setup margin of 10 ps as in the first rounds,
# since this round repairs setup on a fresh route. The third round's
# result (make eco-r020-3) is the database that sign-off reads.
ECO_R20_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco_r020
ECO_R20_SETTINGS = FLOW_VARIANT=eco_r020 BRX_ECO_SOURCE=$(CURDIR)/$(FLOW_RESULTS) \
  BRX_ECO_SETUP_MARGIN=10 BRX_ECO_HOLD_MARGIN=10 BRX_ECO_SLEW_MARGIN=10 \
  BRX_ECO_SHIFT_INPUT_MARGIN=25 BRX_ECO_REESTIMATE=1 BRX_ECO_MACRO_PIN=1 BRX_ECO_SHIFT_GATES=1 \
  BRX_ECO_IR_ESTIMATE=1
eco-r020: $(FLOW_STAMPS)/eco_r020
$(FLOW_STAMPS)/eco_r020.sum: flow/eco_ir.tcl flow/eco.tcl flow/eco_shift.tcl flow/eco_route.tcl flow/eco_droute.tcl \
  flow/eco_hold.py flow/eco_compare.py flow/spef_filter.py flow/modes.tcl
$(FLOW_STAMPS)/eco_r020.sum: SUM_SETTINGS = $(ECO_R20_SETTINGS)
$(FLOW_STAMPS)/eco_r020: $(FLOW_STAMPS)/finish $(FLOW_STAMPS)/eco_r020.sum
	rm -rf $(ECO_R20_RESULTS)
	mkdir -p $(ECO_R20_RESULTS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_R20_RESULTS)/
	$(ORFS_HOLD) $(ECO_R20_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco_ir.tcl RUN_LOG_NAME_STEM=6_0_eco_ir run
	test -f $(ECO_R20_RESULTS)/6_0_eco_clock.odb
	$(ORFS_HOLD) $(ECO_R20_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO_R20_RESULTS)/6_0_eco_func.odb
	$(ORFS_HOLD) $(ECO_R20_SETTINGS) CORNERS=fast BRX_ECO_SHIFT_STEP=fast RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_fast run
	test -f $(ECO_R20_RESULTS)/6_0_eco_shift_fast.odb
	$(ORFS_HOLD) $(ECO_R20_SETTINGS) CORNERS=slow BRX_ECO_SHIFT_STEP=slow RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_slow run
	test -f $(ECO_R20_RESULTS)/6_0_eco.odb
	rm -f $(ECO_R20_RESULTS)/6_0_eco_kept.spef
	$(call ECO_ROUTE_ROUND,$(ECO_R20_SETTINGS),$(ECO_R20_RESULTS),$(FLOW_RESULTS),eco_r020,eco_r020)
	$(ORFS_HOLD) FLOW_VARIANT=eco_r020 do-gds
	mkdir -p build/brx
	cp $(ECO_R20_RESULTS)/1_2_yosys.v build/brx/synth.v
	cp $(ECO_R20_RESULTS)/6_final.odb build/brx/final.odb
	cp $(ECO_R20_RESULTS)/6_final.gds build/brx/final.gds
	cp $(ECO_R20_RESULTS)/6_final.v build/brx/final.v
	touch $@

# A second round on the routed and extracted result of the first, as the
# tenth round did on the ninth's: hold, slew and shift hold repair on the
# fresh extraction, with no setup margin and no IR step. On r020 the first
# round's repair ended at -35.2 ps of hold on its estimate of the changed
# nets and its shift hold step at -8.8 ps at FF, with 62 register pins
# without setup budget.
ECO_R20B_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco_r020_2
ECO_R20B_SETTINGS = FLOW_VARIANT=eco_r020_2 BRX_ECO_SOURCE=$(CURDIR)/$(ECO_R20_RESULTS) \
  BRX_ECO_SETUP_MARGIN=0 BRX_ECO_HOLD_MARGIN=10 BRX_ECO_SLEW_MARGIN=10 \
  BRX_ECO_SHIFT_INPUT_MARGIN=25 BRX_ECO_REESTIMATE=1 BRX_ECO_MACRO_PIN=1 BRX_ECO_SHIFT_GATES=1
eco-r020-2: $(FLOW_STAMPS)/eco_r020_2
$(FLOW_STAMPS)/eco_r020_2.sum: flow/eco.tcl flow/eco_shift.tcl flow/eco_route.tcl flow/eco_droute.tcl \
  flow/eco_hold.py flow/eco_compare.py flow/spef_filter.py flow/modes.tcl
$(FLOW_STAMPS)/eco_r020_2.sum: SUM_SETTINGS = $(ECO_R20B_SETTINGS)
$(FLOW_STAMPS)/eco_r020_2: $(FLOW_STAMPS)/eco_r020 $(FLOW_STAMPS)/eco_r020_2.sum
	rm -rf $(ECO_R20B_RESULTS)
	mkdir -p $(ECO_R20B_RESULTS)
	cp $(ECO_R20_RESULTS)/1_2_yosys.v $(ECO_R20B_RESULTS)/
	cp $(ECO_R20_RESULTS)/6_final.odb $(ECO_R20B_RESULTS)/6_0_eco_clock.odb
	$(ORFS_HOLD) $(ECO_R20B_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO_R20B_RESULTS)/6_0_eco_func.odb
	$(ORFS_HOLD) $(ECO_R20B_SETTINGS) CORNERS=fast BRX_ECO_SHIFT_STEP=fast RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_fast run
	test -f $(ECO_R20B_RESULTS)/6_0_eco_shift_fast.odb
	$(ORFS_HOLD) $(ECO_R20B_SETTINGS) CORNERS=slow BRX_ECO_SHIFT_STEP=slow RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_slow run
	test -f $(ECO_R20B_RESULTS)/6_0_eco.odb
	rm -f $(ECO_R20B_RESULTS)/6_0_eco_kept.spef
	$(call ECO_ROUTE_ROUND,$(ECO_R20B_SETTINGS),$(ECO_R20B_RESULTS),$(ECO_R20_RESULTS),eco_r020_2,eco_r020_2)
	$(ORFS_HOLD) FLOW_VARIANT=eco_r020_2 do-gds
	touch $@

# The first round again without the IR step, from the finishing stage: on
# r020 the IR step moved clkbuf_sram_0 and clkbuf_sram_4 and so rerouted
# their lane_clk_a parent net, whose extraction then failed slew and made
# u_fifo0's SRAM clock late (hold -85.9 ps), and it did not lower the
# flow's IR figure. Every clock net keeps its wires here.
ECO_R20K_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco_r020_keep
ECO_R20K_SETTINGS = FLOW_VARIANT=eco_r020_keep BRX_ECO_SOURCE=$(CURDIR)/$(FLOW_RESULTS) \
  BRX_ECO_SETUP_MARGIN=10 BRX_ECO_HOLD_MARGIN=10 BRX_ECO_SLEW_MARGIN=10 \
  BRX_ECO_SHIFT_INPUT_MARGIN=25 BRX_ECO_REESTIMATE=1 BRX_ECO_MACRO_PIN=1 BRX_ECO_SHIFT_GATES=1
eco-r020-keep: $(FLOW_STAMPS)/eco_r020_keep
$(FLOW_STAMPS)/eco_r020_keep.sum: flow/eco.tcl flow/eco_shift.tcl flow/eco_route.tcl flow/eco_droute.tcl \
  flow/eco_hold.py flow/eco_compare.py flow/spef_filter.py flow/modes.tcl
$(FLOW_STAMPS)/eco_r020_keep.sum: SUM_SETTINGS = $(ECO_R20K_SETTINGS)
$(FLOW_STAMPS)/eco_r020_keep: $(FLOW_STAMPS)/finish $(FLOW_STAMPS)/eco_r020_keep.sum
	rm -rf $(ECO_R20K_RESULTS)
	mkdir -p $(ECO_R20K_RESULTS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_R20K_RESULTS)/
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_R20K_RESULTS)/6_0_eco_clock.odb
	$(ORFS_HOLD) $(ECO_R20K_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO_R20K_RESULTS)/6_0_eco_func.odb
	$(ORFS_HOLD) $(ECO_R20K_SETTINGS) CORNERS=fast BRX_ECO_SHIFT_STEP=fast RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_fast run
	test -f $(ECO_R20K_RESULTS)/6_0_eco_shift_fast.odb
	$(ORFS_HOLD) $(ECO_R20K_SETTINGS) CORNERS=slow BRX_ECO_SHIFT_STEP=slow RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_slow run
	test -f $(ECO_R20K_RESULTS)/6_0_eco.odb
	rm -f $(ECO_R20K_RESULTS)/6_0_eco_kept.spef
	$(call ECO_ROUTE_ROUND,$(ECO_R20K_SETTINGS),$(ECO_R20K_RESULTS),$(FLOW_RESULTS),eco_r020_keep,eco_r020_keep)
	$(ORFS_HOLD) FLOW_VARIANT=eco_r020_keep do-gds
	touch $@

# A third round on the routed and extracted result of the second, for what
# its partial sign-off left: clock slew at TT (136.3 ps against 60 at
# u_ring.cfg_ebd[34]/CLK), core_clk port skew at SS (54.9 ps against 50, at
# the allocator's report registers), shift hold from the allocator's inputs
# at FF (-13.8 ps at u_alloc.rpt_ready_q, no budget for an HB4) and setup at
# one endpoint (-2.6 ps). First the clock net step (flow/eco_clock_net.tcl):
# clock nets with a clock pin over 80 ps of slew at SS are split, and so is
# clknet_split_6, whose fourteen loads made its leaves 32 to 44 ps late;
# four leaf buffers behind clknet_split_7, _8 and _9 hang one level higher.
# The nets that it opens take the placement estimate in the repair
# (BRX_ECO_IR_ESTIMATE reads its list). Then the repair and shift steps of
# the second round with a setup margin of 5 ps, and the shift hold step
# with small delay cells (flow/eco_shift_fine.tcl) for the pins that the
# shift step leaves. The fifth round (make eco-r020-5) gives the database
# that sign-off reads.
ECO_R20C_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco_r020_3
ECO_R20C_REHANG = clkbuf_leaf_115_clknet_root_core_clk clkbuf_leaf_125_clknet_root_core_clk \
  clkbuf_leaf_249_clknet_root_core_clk clkbuf_leaf_251_clknet_root_core_clk
ECO_R20C_SETTINGS = FLOW_VARIANT=eco_r020_3 BRX_ECO_SOURCE=$(CURDIR)/$(ECO_R20B_RESULTS) \
  BRX_ECO_SETUP_MARGIN=5 BRX_ECO_HOLD_MARGIN=10 BRX_ECO_SLEW_MARGIN=10 \
  BRX_ECO_SHIFT_INPUT_MARGIN=25 BRX_ECO_REESTIMATE=1 BRX_ECO_MACRO_PIN=1 BRX_ECO_SHIFT_GATES=1 \
  BRX_ECO_IR_ESTIMATE=1 BRX_SPLIT_SLEW=80 BRX_SPLIT_NETS=clknet_split_6 BRX_REHANG="$(ECO_R20C_REHANG)" \
  BRX_FINE_HOLD_MARGIN=10 BRX_FINE_INPUT_MARGIN=20 BRX_FINE_SETUP_MARGIN=10
eco-r020-3: $(FLOW_STAMPS)/eco_r020_3
$(FLOW_STAMPS)/eco_r020_3.sum: flow/eco_clock_net.tcl flow/eco.tcl flow/eco_shift.tcl flow/eco_shift_fine.tcl \
  flow/eco_route.tcl flow/eco_droute.tcl flow/eco_hold.py flow/eco_compare.py flow/spef_filter.py flow/modes.tcl
$(FLOW_STAMPS)/eco_r020_3.sum: SUM_SETTINGS = $(ECO_R20C_SETTINGS)
$(FLOW_STAMPS)/eco_r020_3: $(FLOW_STAMPS)/eco_r020_2 $(FLOW_STAMPS)/eco_r020_3.sum
	rm -rf $(ECO_R20C_RESULTS)
	mkdir -p $(ECO_R20C_RESULTS)
	cp $(ECO_R20B_RESULTS)/1_2_yosys.v $(ECO_R20C_RESULTS)/
	cp $(ECO_R20B_RESULTS)/6_final.odb $(ECO_R20C_RESULTS)/6_0_eco_clock.odb
	$(ORFS_HOLD) $(ECO_R20C_SETTINGS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/eco_clock_net.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_clock_net run
	test -f $(ECO_R20C_RESULTS)/6_0_eco_ir_nets.txt
	$(ORFS_HOLD) $(ECO_R20C_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO_R20C_RESULTS)/6_0_eco_func.odb
	$(ORFS_HOLD) $(ECO_R20C_SETTINGS) CORNERS=fast BRX_ECO_SHIFT_STEP=fast RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_fast run
	test -f $(ECO_R20C_RESULTS)/6_0_eco_shift_fast.odb
	$(ORFS_HOLD) $(ECO_R20C_SETTINGS) CORNERS=slow BRX_ECO_SHIFT_STEP=slow RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_slow run
	test -f $(ECO_R20C_RESULTS)/6_0_eco.odb
	$(ORFS_HOLD) $(ECO_R20C_SETTINGS) CORNERS=slow BRX_FINE_STEP=budget RUN_SCRIPT=$(CURDIR)/flow/eco_shift_fine.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_fine_budget run
	test -f $(ECO_R20C_RESULTS)/6_0_eco_fine_budgets.tcl
	$(ORFS_HOLD) $(ECO_R20C_SETTINGS) CORNERS=fast BRX_FINE_STEP=fix RUN_SCRIPT=$(CURDIR)/flow/eco_shift_fine.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_fine_fix run
	rm -f $(ECO_R20C_RESULTS)/6_0_eco_kept.spef $(ECO_R20C_RESULTS)/6_0_eco_ir_kept.spef
	$(call ECO_ROUTE_ROUND,$(ECO_R20C_SETTINGS),$(ECO_R20C_RESULTS),$(ECO_R20B_RESULTS),eco_r020_3,eco_r020_3)
	$(ORFS_HOLD) FLOW_VARIANT=eco_r020_3 do-gds
	mkdir -p build/brx
	cp $(ECO_R20C_RESULTS)/1_2_yosys.v build/brx/synth.v
	cp $(ECO_R20C_RESULTS)/6_final.odb build/brx/final.odb
	cp $(ECO_R20C_RESULTS)/6_final.gds build/brx/final.gds
	cp $(ECO_R20C_RESULTS)/6_final.v build/brx/final.v
	touch $@

# A fourth round on the routed and extracted result of the third. On that
# extraction (SS, the functional 10G constraints), six crossing paths from
# the ring's guard registers into the checkers miss their maximum delay by
# up to 8.7 ps (u_ring.cfg_guard[2] to u_checker0.next_early_q[31]; its
# register drives 19.9 fF at 257 ps of slew), where the third round's
# session read +12.3 ps. Repair and shift steps as in the third round,
# without the clock net step, with a setup margin of 10 ps on the fresh
# extraction. The result goes to FINAL_DIR (build/brx unless set), so that
# a sign-off that reads build/brx can go on while the round runs.
FINAL_DIR ?= build/brx
ECO_R20D_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco_r020_4
ECO_R20D_SETTINGS = FLOW_VARIANT=eco_r020_4 BRX_ECO_SOURCE=$(CURDIR)/$(ECO_R20C_RESULTS) \
  BRX_ECO_SETUP_MARGIN=10 BRX_ECO_HOLD_MARGIN=10 BRX_ECO_SLEW_MARGIN=10 \
  BRX_ECO_SHIFT_INPUT_MARGIN=25 BRX_ECO_REESTIMATE=1 BRX_ECO_MACRO_PIN=1 BRX_ECO_SHIFT_GATES=1 \
  BRX_FINE_HOLD_MARGIN=10 BRX_FINE_INPUT_MARGIN=20 BRX_FINE_SETUP_MARGIN=10
eco-r020-4: $(FLOW_STAMPS)/eco_r020_4
$(FLOW_STAMPS)/eco_r020_4.sum: flow/eco.tcl flow/eco_shift.tcl flow/eco_shift_fine.tcl \
  flow/eco_route.tcl flow/eco_droute.tcl flow/eco_hold.py flow/eco_compare.py flow/spef_filter.py flow/modes.tcl
$(FLOW_STAMPS)/eco_r020_4.sum: SUM_SETTINGS = $(ECO_R20D_SETTINGS)
$(FLOW_STAMPS)/eco_r020_4: $(FLOW_STAMPS)/eco_r020_3 $(FLOW_STAMPS)/eco_r020_4.sum
	rm -rf $(ECO_R20D_RESULTS)
	mkdir -p $(ECO_R20D_RESULTS)
	cp $(ECO_R20C_RESULTS)/1_2_yosys.v $(ECO_R20D_RESULTS)/
	cp $(ECO_R20C_RESULTS)/6_final.odb $(ECO_R20D_RESULTS)/6_0_eco_clock.odb
	$(ORFS_HOLD) $(ECO_R20D_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO_R20D_RESULTS)/6_0_eco_func.odb
	$(ORFS_HOLD) $(ECO_R20D_SETTINGS) CORNERS=fast BRX_ECO_SHIFT_STEP=fast RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_fast run
	test -f $(ECO_R20D_RESULTS)/6_0_eco_shift_fast.odb
	$(ORFS_HOLD) $(ECO_R20D_SETTINGS) CORNERS=slow BRX_ECO_SHIFT_STEP=slow RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_slow run
	test -f $(ECO_R20D_RESULTS)/6_0_eco.odb
	$(ORFS_HOLD) $(ECO_R20D_SETTINGS) CORNERS=slow BRX_FINE_STEP=budget RUN_SCRIPT=$(CURDIR)/flow/eco_shift_fine.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_fine_budget run
	test -f $(ECO_R20D_RESULTS)/6_0_eco_fine_budgets.tcl
	$(ORFS_HOLD) $(ECO_R20D_SETTINGS) CORNERS=fast BRX_FINE_STEP=fix RUN_SCRIPT=$(CURDIR)/flow/eco_shift_fine.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_fine_fix run
	rm -f $(ECO_R20D_RESULTS)/6_0_eco_kept.spef
	$(call ECO_ROUTE_ROUND,$(ECO_R20D_SETTINGS),$(ECO_R20D_RESULTS),$(ECO_R20C_RESULTS),eco_r020_4,eco_r020_4)
	$(ORFS_HOLD) FLOW_VARIANT=eco_r020_4 do-gds
	mkdir -p $(FINAL_DIR)
	cp $(ECO_R20D_RESULTS)/1_2_yosys.v $(FINAL_DIR)/synth.v
	cp $(ECO_R20D_RESULTS)/6_final.odb $(FINAL_DIR)/final.odb
	cp $(ECO_R20D_RESULTS)/6_final.gds $(FINAL_DIR)/final.gds
	cp $(ECO_R20D_RESULTS)/6_final.v $(FINAL_DIR)/final.v
	touch $@

# A fifth round on the fourth's extraction, which changes no wire. The
# functional constraints read u_alloc.pin_data_q[21] behind the input
# alc_gnt_data[21] at -3.1 ps of setup at SS, after the fourth round's fine
# step put an HB3 in front of it on a budget of 142.2 ps read from the
# flow's written constraints (their input reference pin is not the one at
# the mean clock arrival of this database, which the functional modes
# take). That cell goes from RVT to LVT: setup +17.3 ps at SS on that
# extraction, and about 4.5 ps less delay at FF for the pin's shift hold,
# which the shift step read at +28.0 ps with the cell. The swap is checked
# against the LEF and written by the apply step of flow/eco_vt.tcl.
ECO_R20E_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco_r020_5
ECO_R20E_SWAPS = brx_eco_fine_018941 HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L
ECO_R20E_SETTINGS = FLOW_VARIANT=eco_r020_5 BRX_ECO_SOURCE=$(CURDIR)/$(ECO_R20D_RESULTS)
eco-r020-5: $(FLOW_STAMPS)/eco_r020_5
$(FLOW_STAMPS)/eco_r020_5.sum: flow/eco_vt.tcl
$(FLOW_STAMPS)/eco_r020_5.sum: SUM_SETTINGS = $(ECO_R20E_SETTINGS) $(ECO_R20E_SWAPS)
$(FLOW_STAMPS)/eco_r020_5: $(FLOW_STAMPS)/eco_r020_4 $(FLOW_STAMPS)/eco_r020_5.sum
	rm -rf $(ECO_R20E_RESULTS)
	mkdir -p $(ECO_R20E_RESULTS)
	cp $(ECO_R20D_RESULTS)/1_2_yosys.v $(ECO_R20E_RESULTS)/
	cp $(ECO_R20D_RESULTS)/6_final.sdc $(ECO_R20E_RESULTS)/6_1_fill.sdc
	cp $(ECO_R20D_RESULTS)/6_final.sdc $(ECO_R20E_RESULTS)/5_route.sdc
	echo "$(ECO_R20E_SWAPS)" > $(ECO_R20E_RESULTS)/6_0_eco_vt_swaps.txt
	$(ORFS_HOLD) $(ECO_R20E_SETTINGS) BRX_ECO_VT_STEP=apply RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_vt_apply run
	test -f $(ECO_R20E_RESULTS)/6_1_fill.odb
	$(ORFS_HOLD) FLOW_VARIANT=eco_r020_5 do-6_final.sdc do-6_report
	$(ORFS_HOLD) FLOW_VARIANT=eco_r020_5 do-gds
	mkdir -p $(FINAL_DIR)
	cp $(ECO_R20E_RESULTS)/1_2_yosys.v $(FINAL_DIR)/synth.v
	cp $(ECO_R20E_RESULTS)/6_final.odb $(FINAL_DIR)/final.odb
	cp $(ECO_R20E_RESULTS)/6_final.gds $(FINAL_DIR)/final.gds
	cp $(ECO_R20E_RESULTS)/6_final.v $(FINAL_DIR)/final.v
	touch $@

# ECO rounds on the routed RTL of aa078dd (run r021), from the finishing
# stage. The first round is the third round of r020 without its named nets:
# clock tree nets with a clock pin over 80 ps of slew at SS are split
# (flow/eco_clock_net.tcl, BRX_SPLIT_SLEW), then slew, setup (margin 10 ps,
# as on a fresh route) and hold repair (eco.tcl), the shift step at each
# corner with the clock gates' test enables held at 0, the fine shift step
# and the ECO route. The fine step reads its setup budgets under the
# functional 10G constraints (BRX_FINE_BUDGET_SDC), whose input budgets
# follow this database's tree, not the reference pin of the flow's written
# constraints (that budget gave r020's fourth round its setup miss). The
# second round repeats the repair, shift and fine steps on the first
# round's extraction. Each round's result goes to FINAL_DIR.
ECO_R21_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco_r021
ECO_R21_SETTINGS = FLOW_VARIANT=eco_r021 BRX_ECO_SOURCE=$(CURDIR)/$(FLOW_RESULTS) \
  BRX_ECO_SETUP_MARGIN=10 BRX_ECO_HOLD_MARGIN=10 BRX_ECO_SLEW_MARGIN=10 \
  BRX_ECO_SHIFT_INPUT_MARGIN=25 BRX_ECO_REESTIMATE=1 BRX_ECO_MACRO_PIN=1 BRX_ECO_SHIFT_GATES=1 \
  BRX_ECO_IR_ESTIMATE=1 BRX_SPLIT_SLEW=80 \
  BRX_FINE_HOLD_MARGIN=10 BRX_FINE_INPUT_MARGIN=20 BRX_FINE_SETUP_MARGIN=10 \
  BRX_FINE_BUDGET_SDC=$(CURDIR)/constraints/brx_func_10g.sdc
ECO_R21_SCRIPTS = flow/eco.tcl flow/eco_shift.tcl flow/eco_shift_fine.tcl flow/eco_route.tcl flow/eco_droute.tcl \
  flow/eco_hold.py flow/eco_compare.py flow/spef_filter.py flow/modes.tcl $(FLOW_SDC)
eco-r021: $(FLOW_STAMPS)/eco_r021
$(FLOW_STAMPS)/eco_r021.sum: flow/eco_clock_net.tcl $(ECO_R21_SCRIPTS)
$(FLOW_STAMPS)/eco_r021.sum: SUM_SETTINGS = $(ECO_R21_SETTINGS)
$(FLOW_STAMPS)/eco_r021: $(FLOW_STAMPS)/finish $(FLOW_STAMPS)/eco_r021.sum
	rm -rf $(ECO_R21_RESULTS)
	mkdir -p $(ECO_R21_RESULTS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_R21_RESULTS)/
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_R21_RESULTS)/6_0_eco_clock.odb
	$(ORFS_HOLD) $(ECO_R21_SETTINGS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/eco_clock_net.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_clock_net run
	test -f $(ECO_R21_RESULTS)/6_0_eco_ir_nets.txt
	$(call ECO_REPAIR_STEPS,$(ECO_R21_SETTINGS),$(ECO_R21_RESULTS))
	rm -f $(ECO_R21_RESULTS)/6_0_eco_kept.spef $(ECO_R21_RESULTS)/6_0_eco_ir_kept.spef
	$(call ECO_ROUTE_ROUND,$(ECO_R21_SETTINGS),$(ECO_R21_RESULTS),$(FLOW_RESULTS),eco_r021,eco_r021)
	$(ORFS_HOLD) FLOW_VARIANT=eco_r021 do-gds
	$(call ECO_FINAL_COPY,$(ECO_R21_RESULTS))
	touch $@

ECO_R21B_RESULTS = $(FLOW_BUILD)/results/asap7/brx/eco_r021_2
ECO_R21B_SETTINGS = FLOW_VARIANT=eco_r021_2 BRX_ECO_SOURCE=$(CURDIR)/$(ECO_R21_RESULTS) \
  BRX_ECO_SETUP_MARGIN=10 BRX_ECO_HOLD_MARGIN=10 BRX_ECO_SLEW_MARGIN=10 \
  BRX_ECO_SHIFT_INPUT_MARGIN=25 BRX_ECO_REESTIMATE=1 BRX_ECO_MACRO_PIN=1 BRX_ECO_SHIFT_GATES=1 \
  BRX_FINE_HOLD_MARGIN=10 BRX_FINE_INPUT_MARGIN=20 BRX_FINE_SETUP_MARGIN=10 \
  BRX_FINE_BUDGET_SDC=$(CURDIR)/constraints/brx_func_10g.sdc
eco-r021-2: $(FLOW_STAMPS)/eco_r021_2
$(FLOW_STAMPS)/eco_r021_2.sum: $(ECO_R21_SCRIPTS)
$(FLOW_STAMPS)/eco_r021_2.sum: SUM_SETTINGS = $(ECO_R21B_SETTINGS)
$(FLOW_STAMPS)/eco_r021_2: $(FLOW_STAMPS)/eco_r021 $(FLOW_STAMPS)/eco_r021_2.sum
	rm -rf $(ECO_R21B_RESULTS)
	mkdir -p $(ECO_R21B_RESULTS)
	cp $(ECO_R21_RESULTS)/1_2_yosys.v $(ECO_R21B_RESULTS)/
	cp $(ECO_R21_RESULTS)/6_final.odb $(ECO_R21B_RESULTS)/6_0_eco_clock.odb
	$(call ECO_REPAIR_STEPS,$(ECO_R21B_SETTINGS),$(ECO_R21B_RESULTS))
	rm -f $(ECO_R21B_RESULTS)/6_0_eco_kept.spef
	$(call ECO_ROUTE_ROUND,$(ECO_R21B_SETTINGS),$(ECO_R21B_RESULTS),$(ECO_R21_RESULTS),eco_r021_2,eco_r021_2)
	$(ORFS_HOLD) FLOW_VARIANT=eco_r021_2 do-gds
	$(call ECO_FINAL_COPY,$(ECO_R21B_RESULTS))
	touch $@

# The repair, shift and fine steps of one round: $(1) its settings, $(2) its
# results folder, which holds 6_0_eco_clock.odb.
define ECO_REPAIR_STEPS
	$(ORFS_HOLD) $(1) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(2)/6_0_eco_func.odb
	$(ORFS_HOLD) $(1) CORNERS=fast BRX_ECO_SHIFT_STEP=fast RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_fast run
	test -f $(2)/6_0_eco_shift_fast.odb
	$(ORFS_HOLD) $(1) CORNERS=slow BRX_ECO_SHIFT_STEP=slow RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_shift_slow run
	test -f $(2)/6_0_eco.odb
	$(ORFS_HOLD) $(1) CORNERS=slow BRX_FINE_STEP=budget RUN_SCRIPT=$(CURDIR)/flow/eco_shift_fine.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_fine_budget run
	test -f $(2)/6_0_eco_fine_budgets.tcl
	$(ORFS_HOLD) $(1) CORNERS=fast BRX_FINE_STEP=fix RUN_SCRIPT=$(CURDIR)/flow/eco_shift_fine.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_fine_fix run
endef

# The database, GDS and netlists of a finished round $(1), under the names
# that signoff/brx.toml gives them.
define ECO_FINAL_COPY
	mkdir -p $(FINAL_DIR)
	cp $(1)/1_2_yosys.v $(FINAL_DIR)/synth.v
	cp $(1)/6_final.odb $(FINAL_DIR)/final.odb
	cp $(1)/6_final.gds $(FINAL_DIR)/final.gds
	cp $(1)/6_final.v $(FINAL_DIR)/final.v
endef

# floorplan and scan targets on the placed database
check-floorplan: $(FLOW_STAMPS)/place
	openroad -no_init -exit -db $(FLOW_RESULTS)/3_place.odb scripts/check_floorplan.tcl

# The check must fail on a database with a turned macro, a pin on the wrong
# edge and a missing M7 band.
check-floorplan-bad: $(FLOW_STAMPS)/place
	BRX_BAD_ODB=$(FLOW_BUILD)/floorplan_bad.odb \
	  openroad -no_init -exit -db $(FLOW_RESULTS)/3_place.odb tests/cases/floorplan_bad.tcl
	! openroad -no_init -exit -db $(FLOW_BUILD)/floorplan_bad.odb scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/floorplan_bad.log
	grep -q "FAIL orientation" $(FLOW_BUILD)/floorplan_bad.log
	grep -q "FAIL pins: pb_credit" $(FLOW_BUILD)/floorplan_bad.log
	grep -q "FAIL m7" $(FLOW_BUILD)/floorplan_bad.log

# the same check once the chains are stitched, on the global-route stage's
# database (the tree stage's with the global-route repair), and its bad
# input, which must also show a chain that leaves its clock tree
check-floorplan-cts: $(FLOW_STAMPS)/grt
	openroad -no_init -exit -db $(FLOW_RESULTS)/5_1_grt.odb scripts/check_floorplan.tcl

check-floorplan-cts-bad: $(FLOW_STAMPS)/grt
	BRX_BAD_ODB=$(FLOW_BUILD)/floorplan_cts_bad.odb \
	  openroad -no_init -exit -db $(FLOW_RESULTS)/5_1_grt.odb tests/cases/floorplan_bad.tcl
	! openroad -no_init -exit -db $(FLOW_BUILD)/floorplan_cts_bad.odb scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/floorplan_cts_bad.log
	grep -q "FAIL chains: chain .* spans the clock trees" $(FLOW_BUILD)/floorplan_cts_bad.log

# skew and insertion of every domain, both line modes and shift, SS and FF,
# on the routed database with extracted parasitics; the bad inputs are a
# limit that the tree cannot meet, and a list of the cells that scan_en may
# reach without the clock gates (the report lifts the case on scan_en in
# shift only where it reaches no other cell)
# (CLOCK_ROUND names the stage stamp to read, and CLOCK_VARIANT its results,
# the finished block by default; an ECO round sets both to its name)
CLOCK_ROUND ?= finish
CLOCK_VARIANT ?= $(if $(filter finish,$(CLOCK_ROUND)),base,$(CLOCK_ROUND))
CLOCK_RESULTS = $(FLOW_BUILD)/results/asap7/brx/$(CLOCK_VARIANT)
clock-report: $(FLOW_STAMPS)/$(CLOCK_ROUND)
	set -o pipefail; BRX_CLOCK_ODB=$(CLOCK_RESULTS)/6_final.odb BRX_CLOCK_SPEF=$(CLOCK_RESULTS)/6_final.spef \
	  openroad -no_init -exit -threads 4 scripts/clock_report.tcl | tee $(FLOW_BUILD)/clock_report.txt

clock-report-bad: $(FLOW_STAMPS)/$(CLOCK_ROUND)
	! BRX_CLOCK_LIMITS="skew 20" BRX_CLOCK_CORNERS=FF BRX_CLOCK_MODES=func_10g \
	  BRX_CLOCK_ODB=$(CLOCK_RESULTS)/6_final.odb BRX_CLOCK_SPEF=$(CLOCK_RESULTS)/6_final.spef \
	  openroad -no_init -exit -threads 4 scripts/clock_report.tcl > $(FLOW_BUILD)/clock_report_bad.log
	grep -q "FAIL skew" $(FLOW_BUILD)/clock_report_bad.log
	! BRX_CLOCK_SCAN_EN_CELLS="SDFH* BUF*" BRX_CLOCK_CORNERS=FF BRX_CLOCK_MODES=shift \
	  BRX_CLOCK_ODB=$(CLOCK_RESULTS)/6_final.odb BRX_CLOCK_SPEF=$(CLOCK_RESULTS)/6_final.spef \
	  openroad -no_init -exit -threads 4 scripts/clock_report.tcl > $(FLOW_BUILD)/clock_report_bad_scan.log
	grep -q "FAIL scan_en" $(FLOW_BUILD)/clock_report_bad_scan.log

flow-clean:
	rm -rf $(FLOW_BUILD)

# CI stops at global placement. The floorplan check reads that database
# legalized, so that every cell meets its rails and keeps out of the macro
# halos, as detailed placement would leave it, and the supply check can judge
# the grid.
GP_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
GP_LEGAL_ODB = $(FLOW_BUILD)/3_3_place_legal.odb

.PHONY: global-place gp-legal check-floorplan-gp-bad

global-place: $(FLOW_STAMPS)/global-place
gp-legal: $(GP_LEGAL_ODB)

$(FLOW_STAMPS)/global-place: $(FLOW_STAMPS)/floorplan
	rm -f $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_RESULTS)/3_2_place_iop.odb $(GP_ODB)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

define LEGALIZE_TCL
read_db $(GP_ODB)
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
write_db $(GP_LEGAL_ODB)
endef

$(GP_LEGAL_ODB): $(FLOW_STAMPS)/global-place
	rm -f $@
	$(file > $(FLOW_BUILD)/legalize.tcl,$(LEGALIZE_TCL))
	openroad -no_init -exit -threads 1 $(FLOW_BUILD)/legalize.tcl > $(FLOW_BUILD)/legalize.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/legalize.log; exit 1; }

# the bad input of the floorplan check on the database that CI checks
check-floorplan-gp-bad: $(GP_LEGAL_ODB)
	BRX_BAD_ODB=$(FLOW_BUILD)/floorplan_gp_bad.odb \
	  openroad -no_init -exit -threads 1 -db $(GP_LEGAL_ODB) tests/cases/floorplan_bad.tcl
	! openroad -no_init -exit -threads 1 -db $(FLOW_BUILD)/floorplan_gp_bad.odb scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/floorplan_gp_bad.log
	grep -q "FAIL orientation" $(FLOW_BUILD)/floorplan_gp_bad.log
	grep -q "FAIL pins: pb_credit" $(FLOW_BUILD)/floorplan_gp_bad.log
	grep -q "FAIL m7" $(FLOW_BUILD)/floorplan_gp_bad.log
