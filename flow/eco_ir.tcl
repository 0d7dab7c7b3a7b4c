# Static IR drop ECO on the routed block, ahead of the functional repair of
# eco.tcl.
#
# The M1 and M2 rails (18 nm wide) reach the grid only where an M3 or M5
# strap crosses them, every 5.4 um in the core. Next to a macro's halo the
# M5 straps stop, and a cell there draws its current along up to 5 um of
# rail. On r010, the sign-off's worst VDD drop (2.47%, against 2%) sat under
# three BUFx24 core_clk tree buffers stacked at a row's end beside a macro
# (289.06, 146.6 um), 4.6 um from the nearest strap, and the second worst
# (1.96%) under two more at another row end (83.70, 170.37 um).
#
# Each clock tree buffer of the strongest sizes whose centre lies further
# than BRX_IR_FAR um from every VDD strap that crosses its row moves to the
# nearest such strap, in its own row when there is room, and goes back if
# legalization does not bring it at least BRX_IR_GAIN um nearer to one. The
# wires of the nets on every moved buffer are removed here; eco_route.tcl
# routes them.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

set source_dir $::env(BRX_ECO_SOURCE)
read_db $source_dir/6_final.odb

set far [expr {[info exists ::env(BRX_IR_FAR)] ? $::env(BRX_IR_FAR) : 3.0}]
set gain [expr {[info exists ::env(BRX_IR_GAIN)] ? $::env(BRX_IR_GAIN) : 1.0}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# vertical VDD straps on M3 and M5: x of the centre, y range
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      continue
    }
    if {[[$box getTechLayer] getName] ni {M3 M5} || [$box getDY] < [$box getDX]} {
      continue
    }
    lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
  }
}
if {![llength $straps]} {
  error "no vertical VDD straps on M3 or M5"
}

# the placement rows, as x and y ranges
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}

# Distance (dbu) from the centre of an instance to the nearest strap that
# crosses its row within the row's extent, and that strap's x. The straps of
# the macro grids cross no row, and the rails end with their row.
proc nearest_strap {inst} {
  global straps rows
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set row_left {}
  foreach row $rows {
    lassign $row x0 x1 y0 y1
    if {$cy > $y0 && $cy < $y1 && $cx >= $x0 && $cx <= $x1} {
      set row_left $x0
      set row_right $x1
      break
    }
  }
  if {$row_left eq ""} {
    return {}
  }
  set best {}
  foreach strap $straps {
    lassign $strap x y0 y1
    if {$cy < $y0 || $cy > $y1 || $x < $row_left || $x > $row_right} {
      continue
    }
    set distance [expr {abs($x - $cx)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $x]
    }
  }
  return $best
}

set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^BUFx(12f|16f|24)_} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED LOCKED}} {
    continue
  }
  set best [nearest_strap $inst]
  if {![llength $best] || [lindex $best 0] <= $far * $dbu} {
    continue
  }
  lappend candidates [list $inst {*}$best]
}
utl::info FLW 960 "IR: [llength $candidates] clock buffers further than $far um from a VDD strap."

# One buffer at a time, largest distance first, with every other cell held:
# the buffer goes onto its strap and is legalized, and it stays there only
# if that brings it at least BRX_IR_GAIN um nearer to a strap; otherwise it
# goes back to its place, which no other cell took meanwhile.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set moved {}
foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
  lassign $candidate inst before x
  set name [$inst getName]
  lassign [$inst getLocation] x0 y0
  set width [[$inst getBBox] getDX]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - $width / 2}] $y0
  detailed_placement
  set after [lindex [nearest_strap $inst] 0]
  lassign [$inst getLocation] x1 y1
  if {$after eq "" || $after > $before - $gain * $dbu} {
    $inst setLocation $x0 $y0
    $inst setPlacementStatus LOCKED
    utl::info FLW 961 [format "IR: %s stays at (%.2f, %.2f): legalized %s um from a strap." \
      $name [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {$after eq "" ? "no row" : [format %.2f [expr {double($after) / $dbu}]]}]]
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend moved $inst
  utl::info FLW 962 [format "IR: %s (%.2f, %.2f) -> (%.2f, %.2f), %.2f -> %.2f um from a strap." \
    $name [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set rewired 0
set nets [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
utl::info FLW 963 "IR: [llength $moved] clock buffers moved; wires of $rewired nets removed."
# the nets whose wires were removed, for eco.tcl (BRX_ECO_IR_ESTIMATE)
set channel [open $::env(RESULTS_DIR)/6_0_eco_ir_nets.txt w]
puts -nonewline $channel [join [dict keys $nets] "\n"]
close $channel
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_clock.odb
