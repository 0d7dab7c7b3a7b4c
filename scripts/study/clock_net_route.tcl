# Clock net route study (not a check): the tree-stage database routed
# globally without repair, and for each named clock net its global-route
# guides by layer, its capacitance in the global-route estimate, the
# position of each pin and the arrival at each sink (arrival_max_rise, the
# latest over the loaded corners);
# then the clock nets with the longest wire delay after global routing.
# The globally routed database is written beside the results as
# study_grt.odb. Runs through the flow's run target, like resize_trial.tcl.
#   BRX_STUDY_NETS     clock nets to read
#   BRX_STUDY_TOP      how many clock nets to rank (default 30)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
pin_access
global_route -congestion_iterations 30
write_db $::env(RESULTS_DIR)/study_grt.odb
estimate_parasitics -global_routing

set block [ord::get_db_block]
proc um {v} { return [ord::dbu_to_microns $v] }
foreach name $::env(BRX_STUDY_NETS) {
  set net [$block findNet $name]
  set length [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set extent [expr {max([$box dx], [$box dy])}]
    set previous [expr {[dict exists $length $layer] ? [dict get $length $layer] : 0.0}]
    dict set length $layer [expr {$previous + [um $extent]}]
  }
  puts "net $name: [llength [$net getGuides]] guides, guide extent by layer (um): $length"
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts [format "  guide %s (%.1f, %.1f)-(%.1f, %.1f)" [[$guide getLayer] getName] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  foreach it [$net getITerms] {
    lassign [$it getAvgXY] found x y
    puts [format "  pin %s/%s at (%.1f, %.1f)" [[$it getInst] getName] [[$it getMTerm] getName] [um $x] [um $y]]
  }
  report_net -digits 1 $name
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "  %-55s arrival %.1f ps" [get_full_name $pin] $arrival]
  }
}

# Clock nets ranked by the largest wire delay from driver to sink.
set top [expr {[info exists ::env(BRX_STUDY_TOP)] ? $::env(BRX_STUDY_TOP) : 30}]
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set name [$net getName]
  set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $drivers] != 1} { continue }
  set t0 [get_property [lindex $drivers 0] arrival_max_rise]
  if {$t0 eq ""} { continue }
  set worst 0.0
  set worst_pin ""
  set sinks [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
  foreach pin $sinks {
    set t [get_property $pin arrival_max_rise]
    if {$t eq ""} { continue }
    if {$t - $t0 > $worst} { set worst [expr {$t - $t0}]; set worst_pin [get_full_name $pin] }
  }
  lappend rows [list $worst $name [llength $sinks] $worst_pin]
}
puts "clock nets by largest wire delay after global route (ps, arrival_max_rise: the latest over the loaded corners):"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$top - 1}]] {
  lassign $row worst name count pin
  puts [format "  %7.1f  %-45s %3d sinks  %s" $worst $name $count $pin]
}

# hold at the fast corner and setup at the slow corner, before any repair
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -group_path_count 15 -endpoint_path_count 1 -format end -corner fast -digits 1
