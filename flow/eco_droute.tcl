# Timing and slew ECO on the routed block, routing, second session: detailed
# routing of the open nets around the held wiring (flow/eco_route.tcl), then
# every held net back to a regular net with its own wire attached again.
#
# With no violation left, fill and the fill database of the flow variant
# follow, so that the finishing stage and the GDS run as usual. With
# violations left (r008: three shorts between new and held wires, which the
# router cannot move), or a pin without access point (DRT-1231, seen on nets
# that the ECO did not touch), the nets that they name lose their wires and
# the next pass routes them again; the last pass fails instead.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set pass 1
if { [info exists ::env(BRX_ECO_PASS)] } {
  set pass $::env(BRX_ECO_PASS)
}
set last_pass 3
read_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
set block [ord::get_db_block]
set route_threads 8
if { [info exists ::env(BRX_ECO_ROUTE_THREADS)] } {
  set route_threads $::env(BRX_ECO_ROUTE_THREADS)
}
set_thread_count $route_threads

# The access points that the database holds from the first route are
# dropped. The router recomputes them for every cell with an open net, but
# it skips cells whose nets are all held, and when it wrote the access
# points back it crashed on theirs (signal 11 in dbITerm::setAccessPoint,
# r008, twice).
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}

# The router's first pass visits the whole die: on r008 it took 6 minutes
# and 27 GB on 8 threads for 725 open nets. The violations that it cannot
# clear stay from about the twelfth iteration on (r008: 3 shorts against
# held wires from iteration 12 to 30), and the next pass takes them.
set iterations 12
if { [info exists ::env(BRX_ECO_ROUTE_ITERATIONS)] } {
  set iterations $::env(BRX_ECO_ROUTE_ITERATIONS)
}
set drc_report $::env(REPORTS_DIR)/eco_route_drc_$pass.rpt
file delete $drc_report
set failed [catch { detailed_route -output_drc $drc_report \
  -droute_end_iter $iterations -verbose 1 } message]

# nets that the next pass routes again
set release [dict create]
if { $failed } {
  # The error carries only its id; the pin is named in the log.
  set pin_name ""
  set log_file $::env(LOG_DIR)/6_0_eco_droute_$pass.log
  if { [string match *1231* $message] && [file exists $log_file] } {
    set channel [open $log_file]
    foreach line [split [read $channel] "\n"] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
    }
    close $channel
  }
  if { $pin_name eq "" } {
    error $message
  }
  set iterm [$block findITerm $pin_name]
  if { $iterm eq "NULL" } {
    error "ECO route: no pin $pin_name."
  }
  # the pin's cell and every net on it
  foreach other [[$iterm getInst] getITerms] {
    set net [$other getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set release [$net getName] 1
    }
  }
  utl::warn FLW 947 "ECO route, pass $pass: no access point at $pin_name."
} elseif { [file exists $drc_report] } {
  set channel [open $drc_report]
  set violations 0
  foreach line [split [read $channel] "\n"] {
    if { [string match "violation type:*" $line] } {
      incr violations
    }
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source [regexp -all -inline {\S+} $sources] {
        if { [regexp {^net:(.+)$} $source -> name] } {
          dict set release $name 1
        }
      }
    }
  }
  close $channel
  if { $violations > 0 && ![dict size $release] } {
    error "ECO route, pass $pass: $violations violations name no net."
  }
  utl::info FLW 951 "ECO route, pass $pass: $violations violations, [dict size $release] nets on them."
} else {
  error "ECO route, pass $pass: no violation report."
}

# held nets back to regular nets, each with its own wire
set channel [open $::env(RESULTS_DIR)/6_0_eco_wires.txt]
set wires [dict create]
foreach line [split [read $channel] "\n"] {
  if { $line ne "" } {
    lassign [split $line "\t"] id name
    dict set wires $name $id
  }
}
close $channel
set held 0
foreach net [$block getNets] {
  if { ![$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  set name [$net getName]
  if { ![dict exists $wires $name] } {
    error "ECO route: held net $name has no wire to attach."
  }
  set wire [odb::dbWire_getWire $block [dict get $wires $name]]
  if { $wire eq "NULL" || [$wire getNet] ne "NULL" } {
    error "ECO route: the wire of held net $name is gone or taken."
  }
  if { [$net getWire] ne "NULL" } {
    error "ECO route: held net $name was routed again."
  }
  $wire attach $net
  incr held
}
utl::info FLW 942 "ECO route, pass $pass: $held held nets restored with their wires."

if { [dict size $release] } {
  if { $pass >= $last_pass } {
    error "ECO route: violations or an inaccessible pin left after pass $pass."
  }
  foreach name [dict keys $release] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 952 "ECO route, pass $pass: wires of [dict size $release] nets removed for pass [expr {$pass + 1}]."
  write_db $::env(RESULTS_DIR)/6_0_eco_pass[expr {$pass + 1}].odb
  exit 0
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  error "ECO left unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
