# Clock tail ECO on the routed block (make eco9): branch buffers of the
# latest clock sinks move to the middle of their loads.
#
# On r014 the latest core_clk sinks (417 to 430 ps at SS, against 329 ps for
# the earliest) hang on twelve leaf buffers that one branch buffer,
# clkbuf_6_4__f, drives from 44 to 66 um away: it stands in the channel at
# x = 71 um, its leaves at x = 22 to 32 um. Its net of 155 um on M5 and M6
# takes 82 ps at SS from its output to the farthest leaf input, where the
# tree stage's estimate read 34 ps; that net is most of core_clk's skew
# (101.3 ps). lane_clk_b's latest sinks (411 to 417 ps) hang the same way on
# clkbuf_3_7_0, whose net runs 131 um from it to its farthest leaf.
#
# This session times the source round at SS on its own extraction, with the
# functional 10G mode's constraints. For each clock of BRX_TAIL_CLOCKS, a
# branch buffer (a placed clock tree
# buffer with three loads or more, all of them clock tree buffers or
# inverters) is moved when the latest sink under it lies within
# BRX_TAIL_WINDOW ps of its clock's latest sink, and the centre of its
# loads' bounding box cuts its longest distance to a load (Manhattan, cell
# centres) by at least BRX_TAIL_GAIN um. Its new x is that of the VDD strap
# nearest to the centre (flow/eco_ir.tcl: a BUFx24 far from a strap raised
# the IR drop), and it is legalised with every other cell held. The wires of
# its input and output nets are removed; the ECO route lays them again
# around every unchanged wire. The sinks under a moved buffer change their
# latency, so the next round (make eco10) repairs hold and slew on this
# round's extraction.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(BRX_ECO_SOURCE)
set results $::env(RESULTS_DIR)
set window $::env(BRX_TAIL_WINDOW)
set gain_um $::env(BRX_TAIL_GAIN)
read_db $source_dir/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
# The functional 10G mode's constraints, as the clock report reads them:
# the flow's constraints also carry scan_clk and both line modes' lane
# clocks through the same trees.
set ::clock_tree_built 1
read_sdc $::env(BRX_FLOW)/../constraints/brx_func_10g.sdc
report_worst_slack -max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# latest rising arrival (ps) of a rising clock edge at a pin, and its clock
proc late_arrival {pin} {
  set best ""
  set best_clock ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      lassign [split [$path tag] " "] index scene transition clock edge
      if {$edge ne "^"} {
        continue
      }
      set arrival [expr {[$path arrival] * 1e12}]
      if {$best eq "" || $arrival > $best} {
        set best $arrival
        set best_clock $clock
      }
    }
    $iterator finish
  }
  return [list $best $best_clock]
}

# a buffer or inverter of a clock tree, or one of the tree builder's dummy
# loads (an inverter whose output is open)
proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  set output [$inst findITerm Y]
  if {![regexp {^(BUF|INV|CKINV)} $master] || $output eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  return [expr {$net eq "NULL" || [$net getSigType] eq "CLOCK"}]
}

# latest sink under each clock tree buffer, and each clock's latest sink
set latest_clock [dict create]
set sink_late [dict create]
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[tree_cell $inst]} {
    continue
  }
  lassign [late_arrival $pin] arrival clock
  if {$arrival eq ""} {
    continue
  }
  if {![dict exists $latest_clock $clock] || $arrival > [dict get $latest_clock $clock]} {
    dict set latest_clock $clock $arrival
  }
  # walk up the tree, crediting each buffer with its latest sink
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set up [$driver getInst]
    if {![tree_cell $up]} {
      break
    }
    set name [$up getName]
    if {![dict exists $sink_late $name] || $arrival > [lindex [dict get $sink_late $name] 0]} {
      dict set sink_late $name [list $arrival $clock]
    }
    set net [[$up findITerm A] getNet]
  }
}
dict for {clock arrival} $latest_clock {
  utl::info FLW 980 [format "Clock tail: latest %s sink at %.1f ps." $clock $arrival]
}

# vertical VDD straps on M3 and M5 that cross rows: x of the centre, y range
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ni {M3 M5} || [$box getDY] < [$box getDX]} {
      continue
    }
    lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
  }
}
proc nearest_strap_x {x y} {
  global straps
  set best ""
  foreach strap $straps {
    lassign $strap sx y0 y1
    if {$y < $y0 || $y > $y1} {
      continue
    }
    if {$best eq "" || abs($sx - $x) < abs($best - $x)} {
      set best $sx
    }
  }
  return [expr {$best eq "" ? $x : $best}]
}

# the branch buffers to move
set moves {}
dict for {name late} $sink_late {
  lassign $late arrival clock
  if {$clock ni $::env(BRX_TAIL_CLOCKS) || $arrival < [dict get $latest_clock $clock] - $window} {
    continue
  }
  set inst [$block findInst $name]
  set loads {}
  set branch 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![tree_cell [$iterm getInst]]} {
      set branch 0
      break
    }
    lappend loads [$iterm getInst]
  }
  # a branch has three loads or more; the root buffers stay beside their
  # muxes (FIRM)
  if {!$branch || [llength $loads] < 3 || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [center $load] x y
    lappend xs $x
    lappend ys $y
  }
  set tx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set ty [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [center $inst] cx cy
  set before 0
  set after 0
  foreach x $xs y $ys {
    set before [expr {max($before, abs($x - $cx) + abs($y - $cy))}]
    set after [expr {max($after, abs($x - $tx) + abs($y - $ty))}]
  }
  set message [format "Clock tail: %s (%s, latest sink %.1f ps, %d loads) longest load distance %.1f um, %.1f um from the centre of its loads" \
    $name $clock $arrival [llength $loads] [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
  if {$before - $after < $gain_um * $dbu} {
    utl::info FLW 981 "$message: stays."
    continue
  }
  utl::info FLW 982 "$message: moves."
  lappend moves [list $inst [nearest_strap_x $tx $ty] $ty $before]
}
if {![llength $moves]} {
  error "Clock tail: no branch buffer to move"
}

# legalise the moved buffers with every other cell held
remove_fillers
set start [dict create]
foreach move $moves {
  lassign $move inst x y
  dict set start [$inst getName] [$inst getLocation]
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $start [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set channel [open $results/6_0_eco_tail_moves.txt w]
puts $channel "# buffer  master  from (um)  to (um), after legalisation  longest load distance before and after (um)"
set nets [dict create]
foreach move $moves {
  lassign $move inst x y before
  lassign [dict get $start [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  lassign [center $inst] cx cy
  set after 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [center [$iterm getInst]] lx ly
      set after [expr {max($after, abs($lx - $cx) + abs($ly - $cy))}]
    }
  }
  puts $channel [format "%s %s (%.2f, %.2f) (%.2f, %.2f) %.1f %.1f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
close $channel
set rewired 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::info FLW 983 "Clock tail: [llength $moves] branch buffers moved; wires of $rewired nets removed."
orfs_write_db $results/6_0_eco.odb
