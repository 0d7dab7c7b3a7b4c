# Placement repair study (not a check): design repair on the global
# placement, timed, with the scan flops barred from resizing and with the
# scan enable net buffered first, each by a setting. Runs through the flow's
# run target (make -C $FLOW_HOME DESIGN_CONFIG=... WORK_HOME=...
# RUN_SCRIPT=this run), so that the stage's libraries and layer values are
# loaded.
#   STUDY_BAR_SDFH     set: SDFH barred from resizing
#   STUDY_NO_PREBUF    set: scan_en not buffered before repair_design
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(STUDY_BAR_SDFH)]} {
  set_dont_use {SDFH*}
  puts "SDFH barred"
}

set names {}
foreach inst [[ord::get_db_block] getInsts] {
  set term [$inst findITerm SE]
  if {$term ne "NULL" && [$term getNet] ne "NULL"} {
    lappend names [[$term getNet] getName]
  }
}

set start [clock seconds]
set before [sta::network_leaf_instance_count]
foreach name [lsort -unique $names] {
  set net [get_nets $name]
  if {![info exists ::env(STUDY_NO_PREBUF)] && [llength [get_pins -of_objects $net]] > 1000} {
    rsz::repair_net_cmd $net 0 $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
  }
}
puts "repair_net on scan enable: [expr {[clock seconds] - $start}] s, [expr {[sta::network_leaf_instance_count] - $before}] cells"

set start [clock seconds]
repair_design_helper
puts "repair_design: [expr {[clock seconds] - $start}] s"
