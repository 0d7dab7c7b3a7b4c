# Clock net route study (not a check): the tree-stage database routed
# globally without repair, and for each named clock net its global-route
# guides by layer, its capacitance in the global-route estimate and the
# wire delay to each sink at the fast corner. Runs through the flow's run
# target, like resize_trial.tcl.
#   BRX_STUDY_NETS     clock nets to read
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
pin_access
global_route -congestion_iterations 30
estimate_parasitics -global_routing

set block [ord::get_db_block]
foreach name $::env(BRX_STUDY_NETS) {
  set net [$block findNet $name]
  set length [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set extent [expr {max([$box dx], [$box dy])}]
    set previous [expr {[dict exists $length $layer] ? [dict get $length $layer] : 0.0}]
    dict set length $layer [expr {$previous + [ord::dbu_to_microns $extent]}]
  }
  puts "net $name: [llength [$net getGuides]] guides, guide extent by layer (um): $length"
  report_net -digits 1 $name
  set driver [lindex [get_pins -of_objects [get_nets $name] -filter "direction == output"] 0]
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "  %-55s arrival %.1f ps" [get_full_name $pin] $arrival]
  }
}
