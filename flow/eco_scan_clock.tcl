# scan_clk balance ECO on the routed block (make eco11): delay cells on
# scan_clk's own branches, ahead of the root cells of the ring_clk and lane
# trees, so that every register's scan_clk arrival lies in one window.
#
# In shift, scan_clk reaches the registers through the root cell of each
# functional tree (the test clock muxes of core_clk and ring_clk, the output
# stage of each glitch-free mux), and each tree keeps its functional skew
# below its root. On r015 the trees' ranges lay from the ring_clk tree's
# (348.4 to 372.1 ps at SS) to the core_clk tree's (502.0 to 575.3 ps), and
# scan_clk's skew read 226.9 ps at SS and 191.8 ps at FF against 80
# (runs/r016_release_checks.rst). The core_clk tree stays as it is; every
# other root cell gets the delay that centres its tree's range in the
# window that the core_clk tree leaves:
#   from  core_max - BRX_SCAN_SKEW - root_min  to  core_min + BRX_SCAN_SKEW - root_max
# The delay cells sit on the scan_clk input of the root cell, which no
# functional clock passes (scan_mode masks it in the functional modes).
#
# This session times the source round at the corners of CORNERS (slow and
# fast: no generated clock is defined in shift, so the corners do not mix) on
# its own extraction, with the shift constraints, and each clock gate's test
# enable held at 0 by a case of its own so that the edge passes the lane
# clock gates (the timer passes no edge through a gate whose test enable is
# held at 1). A chain is built cell by cell in front of the root cell's
# scan_clk pin: each new cell is tried in every cell of BRX_SCAN_CELLS and
# keeps the one that brings the chain's delays closest to the middle of the
# windows at both corners, and the chain ends when no cell would bring them
# closer. Delay cells slow down more from the fast to the slow corner than
# buffers do (about 1.9 and 1.3 times), so the mix sets the ratio. The
# chain's delay is read from its first cell's input to the root pin, with the
# chain's own nets unannotated (its cells stand beside the root cell,
# legalised with every other cell held). The wires of the branch net are
# removed, and the ECO route lays it and the chain's nets around every
# unchanged wire. Shift hold moves with the delay: the next round (make
# eco12) repairs it.
#
# Status: only the design step has run, on r015 (runs/r016_release_checks.rst),
# by hand through the flow's run target; no make rule calls it. It found no
# chain for lane pair B: that root needs 59.1 to 63.4 ps at FF and 74.0 to
# 88.2 ps at SS, a ratio of 1.17 to 1.49, and every delay cell and buffer
# tried slows down 1.58 to 2.0 times from FF to SS. The route, the clock
# report on its extraction and the hold round have not been run.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(BRX_ECO_SOURCE)
set results $::env(RESULTS_DIR)
set skew_limit $::env(BRX_SCAN_SKEW)
set cells $::env(BRX_SCAN_CELLS)
# BRX_SCAN_STEP "design" builds the chains; "check" reads the database that
# the design step wrote, at another corner, with the source round's
# extraction for every net that kept its wires, and fails if scan_clk's
# spread is over the limit there.
set step [expr {[info exists ::env(BRX_SCAN_STEP)] ? $::env(BRX_SCAN_STEP) : "design"}]
read_db [expr {$step eq "check" ? "$results/6_0_eco.odb" : "$source_dir/6_final.odb"}]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(BRX_FLOW)/../constraints/brx_shift.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    set_case_analysis 0 [get_pins [$inst getName]/SE]
  }
}
report_worst_slack -min

# root cells: the first cells after scan_clk's buffers, with the pin on
# scan_clk's path
set roots [dict create]
set frontier [list [[$block findBTerm scan_clk] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      } else {
        dict set roots [$inst getName] [[$iterm getMTerm] getName]
      }
    }
  }
  set frontier $next
}
if {[dict size $roots] != 4 || ![dict exists $roots $::env(BRX_SCAN_KEEP)]} {
  error "scan_clk ECO: expected four root cells with $::env(BRX_SCAN_KEEP) among them, found [dict keys $roots]"
}

# a full timing update, whose output is not kept
proc brx_update_timing {} {
  sta::redirect_string_begin
  report_worst_slack -min
  sta::redirect_string_end
}

# latest arrival of scan_clk's rising edge at a pin at one corner, in ps
proc scan_arrival {pin corner} {
  set best ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      lassign [split [$path tag] " "] index scene transition clock edge
      if {$clock ne "scan_clk" || $edge ne "^"} {
        continue
      }
      # the tag names the scene, or gives its place among the corners
      if {$scene ne $corner && $scene ne [lsearch -exact $::env(CORNERS) $corner]} {
        continue
      }
      set a [expr {[$path arrival] * 1e12}]
      if {$best eq "" || $a > $best} {
        set best $a
      }
    }
    $iterator finish
  }
  return $best
}

# each register and SRAM clock pin, with the root cell above it
proc clock_input {inst} {
  set ref [[$inst getMaster] getName]
  foreach {pattern pin} {BUF* A INV* A HB* A ICGx* CLK} {
    if {[string match $pattern $ref]} {
      return [$inst findITerm $pin]
    }
  }
  return NULL
}
set corners $::env(CORNERS)
set root_of [dict create]
set range [dict create]
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $pin is_register_clock] && ![get_property [get_lib_cells -of_objects $cell] is_memory]} {
    continue
  }
  set arrivals {}
  foreach corner $corners {
    lappend arrivals [scan_arrival $pin $corner]
  }
  if {[lindex $arrivals 0] eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set root ""
  set visited {}
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    if {[dict exists $root_of [$net getName]]} {
      set root [dict get $root_of [$net getName]]
      break
    }
    lappend visited [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set up [$driver getInst]
    if {[dict exists $roots [$up getName]]} {
      set root [$up getName]
      break
    }
    set iterm [clock_input $up]
  }
  foreach net $visited {
    dict set root_of $net $root
  }
  if {$root eq ""} {
    error "scan_clk ECO: [get_full_name $pin] is not traced to a root cell"
  }
  foreach corner $corners arrival $arrivals {
    if {$arrival eq ""} {
      error "scan_clk ECO: [get_full_name $pin] has no scan_clk arrival at $corner"
    }
    if {![dict exists $range $corner $root]} {
      dict set range $corner $root [list $arrival $arrival]
    }
    lassign [dict get $range $corner $root] lo hi
    dict set range $corner $root [list [expr {min($lo, $arrival)}] [expr {max($hi, $arrival)}]]
  }
}
set over 0
foreach corner $corners {
  set all_lo ""
  set all_hi ""
  dict for {root r} [dict get $range $corner] {
    utl::info FLW 985 [format "scan_clk ECO: %s, sinks under %s from %.1f to %.1f ps." $corner $root {*}$r]
    lassign $r lo hi
    set all_lo [expr {$all_lo eq "" ? $lo : min($all_lo, $lo)}]
    set all_hi [expr {$all_hi eq "" ? $hi : max($all_hi, $hi)}]
  }
  set spread [expr {$all_hi - $all_lo}]
  utl::info FLW 989 [format "scan_clk ECO: %s, %s: scan_clk from %.1f to %.1f ps, skew %.1f ps (limit %s)." \
    $step $corner $all_lo $all_hi $spread $skew_limit]
  if {$spread > $skew_limit} {
    set over 1
  }
}
if {$step eq "check"} {
  if {$over} {
    error "scan_clk ECO: skew over $skew_limit ps"
  }
  exit 0
}

# the window of added delay for each other root cell at each corner
set windows [dict create]
foreach corner $corners {
  lassign [dict get $range $corner $::env(BRX_SCAN_KEEP)] core_lo core_hi
  dict for {root r} [dict get $range $corner] {
    if {$root eq $::env(BRX_SCAN_KEEP)} {
      continue
    }
    lassign $r lo hi
    set low [expr {$core_hi - $skew_limit - $lo}]
    set high [expr {$core_lo + $skew_limit - $hi}]
    if {$low > $high} {
      error [format "scan_clk ECO: no window for %s at %s (%.1f to %.1f ps)" $root $corner $low $high]
    }
    dict set windows $root $corner [list $low $high]
    utl::info FLW 986 [format "scan_clk ECO: %s at %s needs %.1f to %.1f ps." $root $corner $low $high]
  }
}

# distance of a chain's delays from the middle of the windows, in half
# windows, summed over the corners as squares; a delay outside a window
# counts four times
proc chain_cost {root delays} {
  global windows corners
  set cost 0.0
  foreach corner $corners d $delays {
    lassign [dict get $windows $root $corner] low high
    set half [expr {($high - $low) / 2.0}]
    set x [expr {($d - ($low + $high) / 2.0) / $half}]
    set cost [expr {$cost + (abs($x) > 1.0 ? 4.0 : 1.0) * $x * $x}]
  }
  return $cost
}
proc chain_delays {first root_pin} {
  global corners
  set delays {}
  foreach corner $corners {
    lappend delays [expr {[scan_arrival $root_pin $corner] - [scan_arrival $first $corner]}]
  }
  return $delays
}

# the chains
remove_fillers
set added {}
set chain_nets [dict create]
set report [open $results/6_0_eco_scan_chains.txt w]
puts $report "# root cell, chain (cells from the branch net to the root pin), delay at each of $corners (ps, chain nets unannotated), windows"
dict for {root unused} $windows {
  set inst [$block findInst $root]
  set pin_name $root/[dict get $roots $root]
  set root_pin [get_pins $pin_name]
  dict set chain_nets [[[$inst findITerm [dict get $roots $root]] getNet] getName] 1
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set chain {}
  set cost [chain_cost $root [lrepeat [llength $corners] 0.0]]
  set delays [lrepeat [llength $corners] 0.0]
  # the delay that each candidate cell added at the last position, as the
  # estimate of what it would add at the next
  set step_delays {}
  for {set n 0} {$n < 16} {incr n} {
    if {$n > 0} {
      set best_guess ""
      foreach {cell step_delay} $step_delays {
        set guess [chain_cost $root [lmap d $delays s $step_delay {expr {$d + $s}}]]
        if {$best_guess eq "" || $guess < $best_guess} {
          set best_guess $guess
        }
      }
      if {$best_guess >= $cost} {
        break
      }
    }
    set name scan_delay_[string map {. _} $root]_$n
    insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $root_pin] -location $location \
      -buffer_name $name -net_name ${name}_net
    # the new cell drives the root pin; the command may add a number to the
    # names given
    set root_net [[$inst findITerm [dict get $roots $root]] getNet]
    set new [[$root_net getFirstOutput] getInst]
    set name [$new getName]
    lappend added $new
    lappend chain $name
    dict set chain_nets [$root_net getName] 1
    set first [get_pins [lindex $chain 0]/A]
    set best ""
    set step_delays {}
    foreach cell $cells {
      replace_cell $name $cell
      brx_update_timing
      set trial [chain_delays $first $root_pin]
      lappend step_delays $cell [lmap d $trial d0 $delays {expr {$d - $d0}}]
      utl::info FLW 979 [format "scan_clk ECO: %s cell %d as %s adds %s ps." $root $n $cell \
        [join [lmap d $trial d0 $delays {format %.1f [expr {$d - $d0}]}] " / "]]
      set trial_cost [chain_cost $root $trial]
      if {$best eq "" || $trial_cost < [lindex $best 1]} {
        set best [list $cell $trial_cost $trial]
      }
    }
    lassign $best cell cost delays
    replace_cell $name $cell
    utl::info FLW 984 [format "scan_clk ECO: %s cell %d %s, chain %s ps, cost %.3f." $root $n $cell \
      [join [lmap d $delays {format %.1f $d}] " / "] $cost]
  }
  brx_update_timing
  set delays [chain_delays [get_pins [lindex $chain 0]/A] $root_pin]
  set masters [lmap name $chain {[[$block findInst $name] getMaster] getName}]
  puts $report [format "%s {%s} {%s} {%s}" $root $masters [lmap d $delays {format %.1f $d}] [dict get $windows $root]]
  utl::info FLW 987 [format "scan_clk ECO: %s gets %d cells, %s ps at %s." $root [llength $chain] \
    [join [lmap d $delays {format %.1f $d}] " / "] $corners]
}
close $report

# legalise the new cells with every other cell held
set held {}
set new_names [lmap inst $added {$inst getName}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_names} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set rewired 0
dict for {name unused} $chain_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::info FLW 988 "scan_clk ECO: [llength $added] cells added; wires of $rewired nets removed."
orfs_write_db $results/6_0_eco.odb
