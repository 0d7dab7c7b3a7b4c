# Port budgets count from the built tree, and the lane clocks of both rates
# exist only now, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(BRX_CONSTRAINTS)/brx_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_touch [brx_clock_nets]

brx_sram_clock_attach
set_dont_touch [get_nets clknet_sram_*]

# core_clk leaf parent nets that cross an SRAM column get a buffer for each
# far channel (clock_split.tcl)
source $::env(BRX_FLOW)/clock_split.tcl
if {[brx_clock_split clknet_root_core_clk 30] > 0} {
  detailed_placement
  estimate_parasitics -placement
}

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# Setup first, then hold with a bound on its passes, so that endpoints that
# cannot be held without breaking setup do not take the run.
repair_timing_helper -setup
source $::env(BRX_FLOW)/lane_hold.tcl
brx_lane_input_hold $::env(HOLD_SLACK_MARGIN)
repair_timing_helper -hold -max_passes 5
report_checks -path_delay min -group_path_count 5 -format end
detailed_placement
check_placement -verbose

# functional setup slack of every register pin, which the shift hold step spends
source $::env(BRX_FLOW)/modes.tcl
estimate_parasitics -placement
brx_write_setup_budgets [all_registers -data_pins] $::env(RESULTS_DIR)/4_cts_setup_budgets.tcl
