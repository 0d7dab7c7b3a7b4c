# Global-route hold study (not a check): the tree-stage database routed
# globally without repair, and the hold paths at the fast corner of the SRAM
# inputs that the flow's hold repair could not meet. Runs through the flow's
# run target, like resize_trial.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
pin_access
global_route -congestion_iterations 30
estimate_parasitics -global_routing
foreach pin {u_mpcp3.u_llid.u_mem/addr_in[3] u_mpcp3.u_llid.u_mem/wd_in[12]} {
  report_checks -path_delay min -to $pin -format full_clock_expanded -fields {slew cap fanout} -digits 1 -corner fast
}
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -corner fast
