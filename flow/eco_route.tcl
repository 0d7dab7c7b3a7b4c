# Timing and slew ECO on the routed block, routing, first session: guides.
# Every net that kept its wires is held as special wiring (flow/eco_hold.py),
# with its own wire detached, and the global router gives guides only to the
# open nets, with the held wiring as blockage. flow/eco_droute.tcl routes
# them in a session of its own: with both routers in one session the
# detailed router stopped with a crash while it wrote the access points
# (signal 11 in dbITerm::setAccessPoint, r008).
#
# BRX_ECO_PASS counts the passes: the first starts from 6_0_eco.odb, a later
# one from the database that the previous detailed route left with the nets
# of its violations opened again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set pass 1
if { [info exists ::env(BRX_ECO_PASS)] } {
  set pass $::env(BRX_ECO_PASS)
}
if { $pass == 1 } {
  set source_db $::env(RESULTS_DIR)/6_0_eco.odb
} else {
  set source_db $::env(RESULTS_DIR)/6_0_eco_pass$pass.odb
}
set held_db $::env(RESULTS_DIR)/6_0_eco_held.odb
exec openroad -python -no_init -exit $::env(BRX_FLOW)/eco_hold.py \
  $source_db $held_db $::env(RESULTS_DIR)/6_0_eco_wires.txt >@ stdout 2>@ stderr
read_db $held_db
file delete $held_db

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$pass.rpt
write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
