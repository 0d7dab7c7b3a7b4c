# Extraction read the long M5 to M7 nets 5 to 27% above the global-route
# estimate, and coupling spreads single nets by about 12% either side. On
# the frozen-RTL block a 50 ps margin covered every endpoint that failed
# after extraction, so the global-route repair aims that far above zero.
set ::env(SETUP_SLACK_MARGIN) 50

# The stage's repairs, as the flow runs them (design repair, then setup and
# hold repair in one repair_timing), with three changes:
#
# - Setup and hold repair run as two calls, and the worst hold endpoints are
#   reported before design repair, after it, after setup repair and after
#   each hold repair, each with its driver's loads, so that the stage log
#   shows which repair moved a path.
# - The hold repair runs again, up to BRX_GRT_HOLD_ROUNDS times in all, while
#   its worst slack is under the margin and the previous call raised it.
#   Within one pass over its endpoints, the repair puts a delay cell in front
#   of the failing loads of a driver; the loads left on the driver's net then
#   arrive earlier, and one that met the margin when the pass began can fail
#   by the end of it. The repair's own next pass is not reliable (its buffer
#   count, which decides whether another pass runs, restarts at zero each time
#   a move is taken back), so a load left failing that way would stay so.
# - The worst hold endpoints and their drivers' loads go to the stage log
#   after the last call too.
#
# Hook scripts are sourced inside a procedure, so everything here is global.
if { ![info exists ::env(BRX_GRT_HOLD_ROUNDS)] } {
  set ::env(BRX_GRT_HOLD_ROUNDS) 3
}
set ::brx_grt_report_count 8
# pins reported at every point as well: the scan input that r021's stage
# left at -11.29 ps
set ::brx_grt_probes {u_fifo0.rd_gray[0]$_SDFFE_PP0P_/SI}

proc ::brx_grt_hold_report { label } {
  utl::info FLW 1030 [format "hold at '%s': worst %.3f ps, TNS %.3f ps; setup worst %.3f ps" \
    $label [worst_slack -min] [total_negative_slack -min] [worst_slack -max]]
  # several paths of one endpoint (corners, edges) are reported once
  set path_ends [sta::find_timing_paths -path_delay min \
                   -group_path_count [expr { 6 * $::brx_grt_report_count }] -sort_by_slack]
  set seen {}
  foreach path_end $path_ends {
    set end_pin [get_property $path_end endpoint]
    set end_name [get_full_name $end_pin]
    if { [dict exists $seen $end_name] || [dict size $seen] >= $::brx_grt_report_count } {
      continue
    }
    dict set seen $end_name 1
    ::brx_grt_pin_report $end_pin [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]]
  }
  foreach name $::brx_grt_probes {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { [llength $pin] != 1 } {
      utl::warn FLW 1033 "hold probe $name: no such pin"
      continue
    }
    set path_ends [sta::find_timing_paths -path_delay min -to $pin -group_path_count 1]
    if { [llength $path_ends] == 0 } {
      utl::warn FLW 1033 "hold probe $name: no timed path"
      continue
    }
    set path_end [lindex $path_ends 0]
    ::brx_grt_pin_report $pin [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]]
  }
}

proc ::brx_grt_pin_report { end_pin slack start_name } {
  # the net into the endpoint: its driver and every load, with cells
  set net [get_nets -quiet -of_objects $end_pin]
  set drvrs {}
  set loads {}
  foreach p [get_pins -quiet -of_objects $net] {
    set text "[get_full_name $p]([get_property [get_cells -of_objects $p] ref_name])"
    if { [sta::pin_direction $p] eq "output" } {
      lappend drvrs $text
    } else {
      lappend loads $text
    }
  }
  utl::info FLW 1031 [format "  %9.3f ps %s from %s; driver %s; %d loads: %s" \
    $slack [get_full_name $end_pin] $start_name \
    [join $drvrs " "] [llength $loads] [join $loads " "]]
}

if { [info procs ::brx_flow_repair_design_helper] == "" } {
  rename ::repair_design_helper ::brx_flow_repair_design_helper
}
proc ::repair_design_helper { } {
  ::brx_grt_hold_report "before design repair"
  ::brx_flow_repair_design_helper
  ::brx_grt_hold_report "after design repair"
}

proc ::repair_timing_helper { args } {
  set common {}
  append_env_var common SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var common HOLD_SLACK_MARGIN -hold_margin 1
  set setup_args $common
  append_env_var setup_args SETUP_MOVE_SEQUENCE -sequence 1
  append_env_var setup_args TNS_END_PERCENT -repair_tns 1
  append_env_var setup_args SKIP_PIN_SWAP -skip_pin_swap 0
  append_env_var setup_args SKIP_GATE_CLONING -skip_gate_cloning 0
  append_env_var setup_args SKIP_BUFFER_REMOVAL -skip_buffer_removal 0
  append_env_var setup_args SKIP_LAST_GASP -skip_last_gasp 0
  append_env_var setup_args SKIP_VT_SWAP -skip_vt_swap 0
  append_env_var setup_args SKIP_CRIT_VT_SWAP -skip_crit_vt_swap 0
  append_env_var setup_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  log_cmd repair_timing -setup {*}$setup_args {*}$args -verbose
  ::brx_grt_hold_report "after setup repair"

  set margin $::env(HOLD_SLACK_MARGIN)
  set hold_args $common
  append_env_var hold_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  set before [worst_slack -min]
  for { set round 1 } { $round <= $::env(BRX_GRT_HOLD_ROUNDS) } { incr round } {
    log_cmd repair_timing -hold {*}$hold_args {*}$args -verbose
    set after [worst_slack -min]
    ::brx_grt_hold_report "after hold repair $round"
    utl::info FLW 1032 [format "hold repair %d: worst hold %.3f ps -> %.3f ps" \
      $round $before $after]
    if { $after >= $margin || $after <= $before } {
      break
    }
    set before $after
  }
}
