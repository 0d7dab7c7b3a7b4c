export DESIGN_NAME = brx
export DESIGN_NICKNAME = brx
export PLATFORM = asap7

BRX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export BRX_FLOW = $(BRX_ROOT)/flow
export BRX_CONSTRAINTS = $(BRX_ROOT)/constraints

export NUM_CORES = 8

# macros
KIT_DIR = $(PLATFORM_HOME)/asap7
BRX_MACROS = fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64
BRX_MACRO_LIBS = $(foreach macro,$(BRX_MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(BRX_MACROS),$(KIT_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(BRX_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(BRX_ROOT)/rtl/brx_pkg.sv \
  $(filter-out %/brx_pkg.sv,$(sort $(wildcard $(BRX_ROOT)/rtl/*.sv)))
export SDC_FILE = $(BRX_CONSTRAINTS)/brx_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# Every register keeps its RTL name and encoding, so that the equivalence
# checks can pair it with the RTL. -nofsm keeps the state encodings, -nordff
# keeps the read pointers out of the memory read ports, where they would be
# cloned under no name, and the hook keeps equal registers apart.
export SYNTH_ARGS = -noabc -nofsm -nordff
export SYNTH_CANONICALIZE_TCL = $(BRX_FLOW)/synth_registers.tcl

# Wire values fitted to the extraction of the frozen-RTL block, in place of
# the platform's, which read long upper-layer nets up to 27% light.
export LAYER_PARASITICS_FILE = $(BRX_FLOW)/layer_rc.tcl

# corners for repair: the SRAMs have one typical view, used at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BRX_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BRX_MACRO_LIBS)

# Floorplan. The core holds the synthesized cells with their scan flops
# (21,910 um2), the taps and the macros (15,021 um2) at 52%: 697 rows of
# 7,050 sites, with 2.16 um to a 2:1 die.
export DIE_AREA = 0 0 385.02 192.51
export CORE_AREA = 2.16 2.16 382.86 190.35
export FOOTPRINT_TCL = $(BRX_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BRX_FLOW)/post_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(BRX_FLOW)/taps.tcl
export PDN_TCL = $(BRX_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.58
# Timing-driven global placement stalled in its first virtual repair pass on
# about 145,000 nets for over 40 minutes; wire-length-driven placement with
# the repair stages after it finished in 12 minutes and left -4 ps at SS.
export GPL_TIMING_DRIVEN = 0
export SKIP_REPORT_METRICS = 1
export PRE_RESIZE_TCL = $(BRX_FLOW)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(BRX_FLOW)/post_place.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BRX_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(BRX_FLOW)/post_cts.tcl
# SLVT clock buffers took a stage from 37 to 31 ps at SS, and the tree has
# seven stages. The root buffers of clock_roots.tcl are BUFx12f, kept out of
# this list. Larger sink clusters (40 sinks, 70 um) saved no level on
# core_clk and raised its skew to 80 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL

# Repair. Slews on long nets grew up to 1.25 times from the global-route
# estimate to extraction, so design repair keeps 20% in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# routing
# Placement parasitics missed the routed slack by 240 ps on the first routed
# block (long nets behind weak drivers), so design and timing are repaired
# again with global-route parasitics. The last-gasp pass is left out to
# bound the stage's time.
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_LAST_GASP = 1
export PRE_GLOBAL_ROUTE_TCL = $(BRX_FLOW)/pre_grt.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5
export DETAILED_ROUTE_END_ITERATION = 30
