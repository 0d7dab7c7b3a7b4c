# Timing and slew ECO on the routed block, second step: routing of the nets
# that the first step opened, fill, and the fill database of the flow variant,
# so that the finishing stage and the GDS run as usual. Every net that kept
# its wires is held as special wiring while the open nets are routed, so the
# router sees it only as an obstacle and leaves it exactly as it was.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set held_db $::env(RESULTS_DIR)/6_0_eco_held.odb
exec openroad -python -no_init -exit $::env(BRX_FLOW)/eco_hold.py \
  $::env(RESULTS_DIR)/6_0_eco.odb $held_db >@ stdout 2>@ stderr
read_db $held_db
set route_threads 8
if { [info exists ::env(BRX_ECO_ROUTE_THREADS)] } {
  set route_threads $::env(BRX_ECO_ROUTE_THREADS)
}
set_thread_count $route_threads
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A held net goes back to a regular net without wires, so that it is routed
# again with the open nets.
proc brx_release_net {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

# The router stops with DRT-1231 when a pin has no access point; that was
# seen on pins of nets that the ECO did not touch. The pin's own net and
# every held net with a shape over the pin's cell are released and the
# route runs again, at most three times.
proc brx_release_around {block pin_name} {
  set iterm [$block findITerm $pin_name]
  if { $iterm eq "NULL" } {
    error "ECO route: no pin $pin_name to release."
  }
  set box [[$iterm getInst] getBBox]
  set x1 [expr {[$box xMin] - 200}]
  set y1 [expr {[$box yMin] - 200}]
  set x2 [expr {[$box xMax] + 200}]
  set y2 [expr {[$box yMax] + 200}]
  set released {}
  set net [$iterm getNet]
  if { $net ne "NULL" && [$net isSpecial] } {
    brx_release_net $net
    lappend released [$net getName]
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set hit 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox xMin] < $x2 && [$sbox xMax] > $x1 && [$sbox yMin] < $y2 && [$sbox yMax] > $y1 } {
          set hit 1
          break
        }
      }
      if { $hit } {
        break
      }
    }
    if { $hit } {
      brx_release_net $net
      lappend released [$net getName]
    }
  }
  utl::warn FLW 947 "ECO route: no access point at $pin_name; [llength $released] nets released: $released"
}

# The router's first pass still visits the whole die and keeps each work
# unit until its batch ends: on the 157,000-cell block it held 15.7 GB a
# tenth of the way through, and 24 GB soon after, with only 3,426 open
# nets. Run it alone.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set attempt 0
while { 1 } {
  incr attempt
  # guides for the open nets, with the held wiring as blockage
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  if { ![catch { detailed_route {*}$route_args } message] } {
    break
  }
  # The error carries only its id; the pin is named in the log.
  set pin_name ""
  set log_file $::env(LOG_DIR)/6_0_eco_route.log
  if { [string match *1231* $message] && [file exists $log_file] } {
    set channel [open $log_file]
    foreach line [split [read $channel] "\n"] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
    }
    close $channel
  }
  if { $attempt >= 3 || $pin_name eq "" } {
    error $message
  }
  brx_release_around $block $pin_name
}

if { [repair_antennas] } {
  detailed_route {*}$route_args
}

# held nets back to regular nets
set held 0
foreach net [$block getNets] {
  if { ![$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  incr held
}
utl::info FLW 942 "ECO route: $held held nets restored."
file delete $held_db

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  error "ECO left unrouted nets."
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
