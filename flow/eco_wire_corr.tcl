# Placement estimate against extraction, driver and wire delay at each load
# of the nets that an ECO round changed (BRX_CORR_SOURCE: the round's results
# folder, with 6_0_eco_changed_nets.txt and its routed 6_final.odb/.spef).
# Run in the ORFS harness with CORNERS=slow, e.g.
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=... CORNERS=slow \
#     BRX_CORR_SOURCE=... RUN_SCRIPT=$PWD/flow/eco_wire_corr.tcl run
# Lines CORR: net, load, estimated driver and wire delay, extracted driver
# and wire delay (ps), half-perimeter of the net (um). The wire scale of the
# fifth ECO round (flow/modes.tcl) comes from its output on r012.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set src $::env(BRX_CORR_SOURCE)
read_db $src/6_final.odb
read_sdc $src/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set f [open $src/6_0_eco_changed_nets.txt]; set nets [split [string trim [read $f]] "\n"]; close $f
proc wire_delays {nets} {
  set out [dict create]
  foreach n $nets {
    set net [get_nets -quiet $n]
    if {$net eq ""} continue
    set drv [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$drv eq ""} continue
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set ln [get_full_name $load]
      sta::redirect_string_begin
      report_checks -through $load -format full -fields {input_pin cap} -digits 4 -path_delay max
      set t [sta::redirect_string_end]
      set dd ""; set wd ""
      foreach line [split $t "\n"] {
        if {[string first "[get_full_name $drv] (" $line] >= 0} { set dd [lindex $line end-4] ; set cap [lindex $line 1]}
        if {[string first "$ln (" $line] >= 0} { set wd [lindex $line 0] }
      }
      dict set out "$n $ln" [list $dd $wd]
    }
  }
  return $out
}
estimate_parasitics -placement
set est [wire_delays $nets]
foreach c $::env(CORNERS) { read_spef -corner $c $src/6_final.spef }
set ext [wire_delays $nets]
set block [ord::get_db_block]
puts "net load est_drv est_wire ext_drv ext_wire hpwl_um"
dict for {k v} $est {
  lassign $k n l
  set dbnet [$block findNet $n]
  set w [$dbnet getWire]
  set dbu [$block getDbUnitsPerMicron]
  set bb [$dbnet getTermBBox]
  set hp [expr {([$bb dx] + [$bb dy]) / double($dbu)}]
  set e [expr {[dict exists $ext $k] ? [dict get $ext $k] : {- -}}]
  puts "CORR $n $l [join $v { }] [join $e { }] $hp"
}
