# Placed design at the slow corner: worst setup path of each clock group,
# hold at the fast corner, utilization, threshold voltage mix and a global
# route for the congestion estimate. Run by the flow's 'run' target, so the
# stage variables are set.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/brx_place.txt w]

proc line {report text} {
  puts $report $text
  puts $text
}

# worst path of each clock pair
line $report "setup at the slow corner, hold at the fast corner (ps)"
line $report [format "%-16s %-16s %10s %10s" launch capture setup hold]
foreach capture [all_clocks] {
  foreach launch [all_clocks] {
    # a path end lives only until the next search, so its slack is read at once
    set slacks {}
    foreach {delay corner} {max slow min fast} {
      set path [find_timing_paths -path_delay $delay -corner $corner \
        -from $launch -to $capture -group_path_count 1]
      lappend slacks [expr {$path eq "" ? "-" : [format %.1f [get_property [lindex $path 0] slack]]}]
    }
    if {$slacks eq {- -}} {
      continue
    }
    line $report [format "%-16s %-16s %10s %10s" [get_name $launch] [get_name $capture] {*}$slacks]
  }
}
line $report ""
line $report "worst setup slack [format %.1f [sta::worst_slack -corner slow -max]] ps,\
 total [format %.1f [sta::total_negative_slack -corner slow -max]] ps"
line $report "worst hold slack [format %.1f [sta::worst_slack -corner fast -min]] ps"

# utilization
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set by_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
  dict incr by_vt $vt
}
line $report ""
line $report [format "core %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
line $report [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $by_vt L] / $cells}] [expr {100.0 * [dict get $by_vt R] / $cells}] \
  [expr {100.0 * [dict get $by_vt SL] / $cells}]]
close $report

# Congestion estimate. The clock nets have no tree yet and would be routed
# as nets of thousands of pins, so nets above 500 pins are left out. Five
# rounds of rip-up show where overflow stays.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_iterations 5 -skip_large_fanout_nets 500 \
  -congestion_report_file $::env(REPORTS_DIR)/brx_place_congestion.rpt
