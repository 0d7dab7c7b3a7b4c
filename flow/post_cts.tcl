# Port budgets count from the built tree, and the lane clocks of both rates
# exist only now, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(BRX_CONSTRAINTS)/brx_flow.sdc
estimate_parasitics -placement
set_dont_touch [brx_clock_nets]

repair_timing_helper
detailed_placement
check_placement -verbose
