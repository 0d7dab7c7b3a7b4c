# scan_clk balance ECO on the routed block: every register's scan_clk
# arrival in one window, without touching a functional clock path more than
# the Vt of a few leaf buffers.
#
# In shift, scan_clk reaches the registers through the root cell of each
# functional tree (the test clock muxes of core_clk and ring_clk, the output
# stage of each glitch-free mux), and each tree keeps its functional skew
# below its root. On r015 the trees' ranges lay from the ring_clk tree's
# (348.4 to 372.1 ps at SS) to the core_clk tree's (502.0 to 575.3 ps), and
# scan_clk's skew read 226.9 ps at SS and 191.8 ps at FF against 80
# (runs/r016_release_checks.rst). The core_clk tree stays where it is; every
# other root cell gets delay on its scan_clk input, which no functional clock
# passes (scan_mode masks it in the functional modes), so that its tree's
# range lies in the window that the core_clk tree leaves:
#   from  core_max - BRX_SCAN_SKEW - root_min  to  core_min + BRX_SCAN_SKEW - root_max
# The window is 160 ps less both trees' own spreads wide, and the added delay
# must fit it at SS and at FF. A chain of cells slows down 1.6 to 2.0 times
# from FF to SS, while the trees' offsets, mostly large buffers and wire,
# grow about 1.3 times; a narrow window (lane pair B's: 4.3 ps at FF on r015)
# then admits no chain.
#
# Two steps therefore come first, each measured on the source round's
# extraction (their nets keep their wires):
# - The trees' early leaves (BRX_SCAN_EARLY_ROOTS): under each named root
#   cell, a leaf buffer whose earliest register at FF arrives before the
#   tree's BRX_SCAN_EARLY_QUANTILE takes a slower Vt of the same cell (the
#   same footprint and pins, so its wires stay), the slowest that keeps its
#   earliest register at FF at most 2 ps past that quantile and its latest
#   register at each corner no later than the tree's latest. This narrows the
#   functional skew of that tree as well.
# - The windows are then measured again.
# The chain for each root cell is chosen from the cells of BRX_SCAN_CELLS:
# the delay of each cell as the last of the chain (driving the root pin) and
# as an earlier one (driving a chain cell) is measured once at each corner,
# every combination of two to BRX_SCAN_CHAIN cells is scored by the sum of
# those delays against the middle of both windows, and the best is built,
# measured, and refined one position at a time while that lowers its score.
#
# The design step's measure leaves out what routing does to scan_clk's two
# branch nets, whose wires it removes: on r015's successor the lane pair B
# branch came out 14 ps later at FF with a slower edge (runs/r017). The trim
# step (BRX_SCAN_STEP=trim, make eco13) therefore reads the routed chains on
# their own extraction, keeps each chain's first cell, its place and its
# branch net's wires, and chooses the cells after it again, so that only the
# short nets between the first cell and the root pin are routed anew.
#
# This session times the source round at the corners of CORNERS (slow and
# fast: no generated clock is defined in shift, so the corners do not mix) on
# its own extraction, with the shift constraints, and each clock gate's test
# enable held at 0 by a case of its own so that the edge passes the lane
# clock gates (the timer passes no edge through a gate whose test enable is
# held at 1). In the design step a chain's delay is read from its first
# cell's input to the root cell's output, less the root cell's delay before
# the chain (the root cell then sees the chain's sharp edge), with the first
# cell's input given the slew that the root pin had and the chain's own nets
# unannotated (its cells stand beside the root cell, legalised with every
# other cell held). The wires of the branch net and the chain's nets are
# removed, and the ECO route lays them around every unchanged wire. Shift
# hold moves with the delay, and the early leaves move functional hold: the
# round after the trim repairs both.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(BRX_ECO_SOURCE)
set results $::env(RESULTS_DIR)
set skew_limit $::env(BRX_SCAN_SKEW)
set cells $::env(BRX_SCAN_CELLS)
# BRX_SCAN_STEP "design" builds the chains, "trim" chooses again the cells
# after each chain's first cell on a routed round; "check" reads the
# database that the design step wrote with the source round's extraction for
# every net that kept its wires, and fails if scan_clk's spread is over the
# limit there.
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
set fast_corner [lindex $corners end]

# every register and SRAM clock pin with scan_clk, its root cell and the
# cell that drives its clock net (its leaf)
set root_of [dict create]
set sinks {}
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $pin is_register_clock] && ![get_property [get_lib_cells -of_objects $cell] is_memory]} {
    continue
  }
  if {[scan_arrival $pin [lindex $corners 0]] eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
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
  lappend sinks [list $pin $root [$leaf getName]]
}

# arrivals of every sink at each corner: range(corner root) = {lo hi} and
# arrivals(corner root) = sorted list
proc measure {label} {
  global sinks corners range arrivals skew_limit
  brx_update_timing
  set flat [dict create]
  foreach sink $sinks {
    lassign $sink pin root
    foreach corner $corners {
      set a [scan_arrival $pin $corner]
      if {$a eq ""} {
        error "scan_clk ECO: [get_full_name $pin] has no scan_clk arrival at $corner"
      }
      dict lappend flat [list $corner $root] $a
    }
  }
  set range [dict create]
  set arrivals [dict create]
  dict for {key list} $flat {
    lassign $key corner root
    set list [lsort -real $list]
    dict set arrivals $corner $root $list
    dict set range $corner $root [list [lindex $list 0] [lindex $list end]]
  }
  set over 0
  foreach corner $corners {
    set all {}
    dict for {root r} [dict get $range $corner] {
      utl::info FLW 985 [format "scan_clk ECO: %s, %s, %d sinks under %s from %.1f to %.1f ps." \
        $label $corner [llength [dict get $arrivals $corner $root]] $root {*}$r]
      lappend all {*}$r
    }
    set lo [tcl::mathfunc::min {*}$all]
    set hi [tcl::mathfunc::max {*}$all]
    utl::info FLW 989 [format "scan_clk ECO: %s, %s: scan_clk from %.1f to %.1f ps, skew %.1f ps (limit %s)." \
      $label $corner $lo $hi [expr {$hi - $lo}] $skew_limit]
    if {$hi - $lo > $skew_limit} {
      set over 1
    }
  }
  return $over
}
set over [measure $step]
if {$step eq "check"} {
  if {$over} {
    error "scan_clk ECO: skew over $skew_limit ps"
  }
  exit 0
}

# BRX_SCAN_STEP "vt": on a routed round, the cells that only scan_clk
# passes (its buffers above the root cells and the chains) may take another
# Vt of the same cell, which keeps their footprint, pins and wires. Each
# other Vt of each such cell is timed once, as the change that it makes at
# each root cell's output at each corner; every choice of up to two of these
# swaps is scored by the skew it leaves at the worse corner (each tree's
# range moves with its root cell's output), and the best is applied if it
# lowers that skew, then measured again. No cell moves and no wire changes,
# so the round needs no routing: the result is written as the round's
# 6_1_fill.odb.
if {$step eq "vt"} {
  set root_outs [dict create]
  dict for {root unused} $roots {
    dict set root_outs $root [get_pins $root/Y]
  }
  proc root_arrivals {} {
    global root_outs corners
    set out [dict create]
    dict for {root pin} $root_outs {
      foreach corner $corners {
        dict set out $root $corner [scan_arrival $pin $corner]
      }
    }
    return $out
  }
  proc skew_with {shifts} {
    global range corners
    set worst 0.0
    foreach corner $corners {
      set lo ""
      set hi ""
      dict for {root r} [dict get $range $corner] {
        set d 0.0
        foreach shift $shifts {
          set d [expr {$d + [dict get $shift $root $corner]}]
        }
        lassign $r a b
        set a [expr {$a + $d}]
        set b [expr {$b + $d}]
        set lo [expr {$lo eq "" ? $a : min($lo, $a)}]
        set hi [expr {$hi eq "" ? $b : max($hi, $b)}]
      }
      set worst [expr {max($worst, $hi - $lo)}]
    }
    return $worst
  }
  # the cells that only scan_clk passes, from its port to the root cells
  set scan_cells {}
  set frontier [list [[$block findBTerm scan_clk] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend scan_cells [$inst getName]
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  brx_update_timing
  set base [root_arrivals]
  set options {}
  foreach name $scan_cells {
    set master [[[$block findInst $name] getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
      continue
    }
    foreach other {SL L R} {
      if {$other eq $vt} {
        continue
      }
      replace_cell $name ${stem}$other
      brx_update_timing
      set now [root_arrivals]
      set shift [dict create]
      dict for {root unused} $roots {
        foreach corner $corners {
          dict set shift $root $corner [expr {[dict get $now $root $corner] - [dict get $base $root $corner]}]
        }
      }
      lappend options [list $name ${stem}$other $shift]
    }
    replace_cell $name $master
  }
  brx_update_timing
  set best [list [skew_with {}] {}]
  utl::info FLW 997 [format "scan_clk ECO: vt, %d cells that only scan_clk passes, %d swaps timed; skew now %.1f ps at the worse corner." \
    [llength $scan_cells] [llength $options] [lindex $best 0]]
  for {set i 0} {$i < [llength $options]} {incr i} {
    set one [lindex $options $i]
    set score [skew_with [list [lindex $one 2]]]
    if {$score < [lindex $best 0] - 0.05} {
      set best [list $score [list $i]]
    }
    for {set j [expr {$i + 1}]} {$j < [llength $options]} {incr j} {
      set two [lindex $options $j]
      if {[lindex $two 0] eq [lindex $one 0]} {
        continue
      }
      set score [skew_with [list [lindex $one 2] [lindex $two 2]]]
      if {$score < [lindex $best 0] - 0.05} {
        set best [list $score [list $i $j]]
      }
    }
  }
  set report [open $results/6_0_eco_scan_vt.txt w]
  puts $report "# cell, Vt before and after (cells that only scan_clk passes); skew at the worse corner by the timed shifts: [format %.1f [lindex $best 0]] ps"
  foreach i [lindex $best 1] {
    lassign [lindex $options $i] name master
    puts $report "$name [[[$block findInst $name] getMaster] getName] $master"
    utl::info FLW 998 "scan_clk ECO: vt, $name from [[[$block findInst $name] getMaster] getName] to $master."
    replace_cell $name $master
  }
  close $report
  set over [measure vt]
  orfs_write_db $results/6_1_fill.odb
  exit 0
}

# earliest and latest arrival of a leaf's registers at a corner
proc leaf_range {leaf corner} {
  global leaf_pins
  set list {}
  foreach pin [dict get $leaf_pins $leaf] {
    lappend list [scan_arrival $pin $corner]
  }
  return [list [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
}

# the early leaves
set early_roots [expr {[info exists ::env(BRX_SCAN_EARLY_ROOTS)] ? $::env(BRX_SCAN_EARLY_ROOTS) : ""}]
set swapped 0
set swap_report [open $results/6_0_eco_scan_leaves.txt w]
puts $swap_report "# leaf buffer, root cell, master before and after, earliest and latest register at $corners before and after (ps)"
foreach root $early_roots {
  if {![dict exists $roots $root]} {
    error "scan_clk ECO: $root is not a root cell of scan_clk"
  }
  set leaf_pins [dict create]
  foreach sink $sinks {
    lassign $sink pin sink_root leaf
    if {$sink_root eq $root} {
      dict lappend leaf_pins $leaf $pin
    }
  }
  set list [dict get $arrivals $fast_corner $root]
  set target [lindex $list [expr {int([llength $list] * $::env(BRX_SCAN_EARLY_QUANTILE))}]]
  utl::info FLW 990 [format "scan_clk ECO: %s, early leaves: registers before %.1f ps at %s." $root $target $fast_corner]
  dict for {leaf pins} $leaf_pins {
    set inst [$block findInst $leaf]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF.*_ASAP7_75t_)(SL|L|R)$} $master -> base vt]} {
      continue
    }
    lassign [leaf_range $leaf $fast_corner] early
    if {$early >= $target} {
      continue
    }
    set before [lmap corner $corners {leaf_range $leaf $corner}]
    set kept $master
    foreach slower [lrange {SL L R} [expr {[lsearch {SL L R} $vt] + 1}] end] {
      replace_cell $leaf ${base}$slower
      brx_update_timing
      set fits 1
      foreach corner $corners {
        lassign [leaf_range $leaf $corner] lo hi
        if {$hi > [lindex [dict get $range $corner $root] 1]} {
          set fits 0
        }
        if {$corner eq $fast_corner && $lo > $target + 2.0} {
          set fits 0
        }
      }
      if {!$fits} {
        break
      }
      set kept ${base}$slower
    }
    replace_cell $leaf $kept
    brx_update_timing
    set after [lmap corner $corners {leaf_range $leaf $corner}]
    puts $swap_report [format "%s %s %s %s {%s} {%s}" $leaf $root $master $kept \
      [lmap r $before {lmap x $r {format %.1f $x}}] [lmap r $after {lmap x $r {format %.1f $x}}]]
    if {$kept ne $master} {
      incr swapped
      utl::info FLW 991 "scan_clk ECO: leaf $leaf ($root) from $master to $kept."
    }
  }
}
close $swap_report
utl::info FLW 992 "scan_clk ECO: $swapped leaf buffers take a slower Vt."
if {$swapped} {
  measure leaves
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
# The delay that a chain adds, at each corner: from its first cell's input
# to the root cell's output, less the root cell's own delay before the
# chain. The root cell now sees the chain's sharp edge, where it saw the
# branch net's slow one, and that speed-up counts against the chain. The
# branch net's wire is unannotated once its loads change, so the first
# cell's input is given the slew that the root pin had (root_slew).
proc chain_delays {first root_pin} {
  global corners root_delay root_out
  set delays {}
  foreach corner $corners {
    lappend delays [expr {[scan_arrival $root_out $corner] - [scan_arrival $first $corner] \
      - [dict get $root_delay $corner]}]
  }
  return $delays
}
# a chain's delay from a pin to the root cell's output, as timed
proc chain_delays_plain {first root_out} {
  global corners
  lmap corner $corners {expr {[scan_arrival $root_out $corner] - [scan_arrival $first $corner]}}
}
# the branch net's slew, on the chain's current first cell only
proc first_slew {first} {
  global corners root_slew
  sta::remove_delay_slew_annotations
  foreach corner $corners {
    set_assigned_transition -corner $corner [dict get $root_slew $corner] $first
  }
}
proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach transition {rise fall} {
    set s [sta::Vertex_slew_scenes_string $vertex $transition [list [sta::find_scene $corner]] max 0 3]
    if {![string is double -strict $s]} {
      error "scan_clk ECO: no slew at [get_full_name $pin] at $corner ($s)"
    }
    set worst [expr {max($worst, $s)}]
  }
  return $worst
}
proc vsum {a b} {
  lmap x $a y $b {expr {$x + $y}}
}

# every multiset of up to n cells (indices into the list, non-decreasing)
proc multisets {count n {from 0}} {
  if {$n == 0} {
    return [list {}]
  }
  set out [list {}]
  for {set i $from} {$i < $count} {incr i} {
    foreach rest [multisets $count [expr {$n - 1}] $i] {
      lappend out [concat $i $rest]
    }
  }
  return $out
}

# BRX_SCAN_STEP "trim": the chains of a routed round are there, and their
# first cells keep their place and their branch net's wires, so that the
# branch net's delay and slew are the extracted ones. A tree whose range
# lies in its window at every corner keeps its chain. Otherwise the cells
# after the first cell are taken out and chosen again from BRX_SCAN_CELLS (none to
# BRX_SCAN_CHAIN - 1 of them), scored as in the design step on the change
# of the root cell's output arrival; only the nets between the first cell
# and the root pin are routed again.
proc trim_delays {} {
  global corners root_out root_before
  lmap corner $corners {expr {[scan_arrival $root_out $corner] - [dict get $root_before $corner]}}
}
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return NULL
  }
  return [[$net getFirstOutput] getInst]
}
proc remove_named {names} {
  global block
  if {![llength $names]} {
    return
  }
  foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
      error "scan_clk ECO: no cell $name to remove"
    }
  }
  set before [llength [$block getInsts]]
  remove_buffers {*}$names
  set after [llength [$block getInsts]]
  if {$before - $after != [llength $names]} {
    error "scan_clk ECO: removing [llength $names] cells took out [expr {$before - $after}]"
  }
}
proc chain_of {root mterm} {
  global block
  set chain {}
  set up [driver_of [[$block findInst $root] findITerm $mterm]]
  while {$up ne "NULL" && [regexp {^scan_(delay|trim)_} [$up getName]]} {
    set chain [linsert $chain 0 [$up getName]]
    set up [driver_of [$up findITerm A]]
  }
  return $chain
}

remove_fillers
set added {}
set chain_nets [dict create]
set chain_size $::env(BRX_SCAN_CHAIN)
set report [open $results/6_0_eco_scan_chains.txt w]
if {$step eq "trim"} {
  puts $report "# root cell, chain (cells from the branch net to the root pin), change of the root cell's output arrival at each of $corners (ps), windows"
  set uses [multisets [llength $cells] [expr {$chain_size - 2}]]
  dict for {root unused} $windows {
    # a tree already inside its window at every corner keeps its chain
    set inside 1
    foreach corner $corners {
      lassign [dict get $windows $root $corner] low high
      if {$low > 0.0 || $high < 0.0} {
        set inside 0
      }
    }
    if {$inside} {
      utl::info FLW 996 "scan_clk ECO: $root, trim: inside its window at $corners, chain kept."
      continue
    }
    set root_mterm [dict get $roots $root]
    set root_pin [get_pins $root/$root_mterm]
    set root_out [get_pins $root/Y]
    set chain [chain_of $root $root_mterm]
    if {![llength $chain]} {
      error "scan_clk ECO: $root has no chain to trim"
    }
    set first [lindex $chain 0]
    brx_update_timing
    set root_before [dict create]
    foreach corner $corners {
      dict set root_before $corner [scan_arrival $root_out $corner]
    }
    remove_named [lrange $chain 1 end]
    brx_update_timing
    set none [trim_delays]
    utl::info FLW 995 [format "scan_clk ECO: %s, trim: %s kept, %d cells taken out, %s ps." $root $first \
      [expr {[llength $chain] - 1}] [join [lmap d $none {format %.1f $d}] " / "]]
    set location [lmap v [[$block findInst $root] getLocation] {expr {double($v) / $dbu}}]
    # a last cell, then one in front of it
    set names {}
    foreach n {0 1} {
      set load [expr {$n == 0 ? $root_pin : [get_pins [lindex $names 0]/A]}]
      set name scan_trim_[string map {. _} $root]_$n
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $load] -location $location \
        -buffer_name $name -net_name ${name}_net
      set new [driver_of [sta::sta_to_db_pin $load]]
      lappend added $new
      set names [linsert $names 0 [$new getName]]
    }
    lassign $names probe last
    # each cell's delay as the last (to the root cell's output) and as an
    # earlier one, as in the design step, and the first cell's output
    set as_last {}
    foreach cell $cells {
      replace_cell $last $cell
      brx_update_timing
      lappend as_last [chain_delays_plain [get_pins $last/A] $root_out]
    }
    replace_cell $last [lindex $cells 0]
    set as_earlier {}
    foreach cell $cells {
      replace_cell $probe $cell
      brx_update_timing
      lappend as_earlier [lmap a [chain_delays_plain [get_pins $probe/A] $root_out] \
        b [chain_delays_plain [get_pins $last/A] $root_out] {expr {$a - $b}}]
    }
    replace_cell $probe [lindex $cells 0]
    brx_update_timing
    set offset [lmap corner $corners {expr {[scan_arrival [get_pins $first/Y] $corner] - [dict get $root_before $corner]}}]
    # the root output with no cell after the first: none; with cells, the
    # first cell's own delay changes with its load, which the refinement
    # below measures
    set best [list [chain_cost $root $none] -1 {} $none]
    for {set l 0} {$l < [llength $cells]} {incr l} {
      foreach use $uses {
        set d [vsum $offset [lindex $as_last $l]]
        foreach i $use {
          set d [vsum $d [lindex $as_earlier $i]]
        }
        set c [chain_cost $root $d]
        if {$c < [lindex $best 0] - 1e-9} {
          set best [list $c $l $use $d]
        }
      }
    }
    lassign $best cost l use estimate
    if {$l < 0} {
      set masters {}
    } else {
      set masters [concat [lmap i $use {lindex $cells $i}] [list [lindex $cells $l]]]
    }
    utl::info FLW 993 [format "scan_clk ECO: %s, trim: after %s {%s}, estimate %s ps, score %.3f." $root $first \
      $masters [join [lmap d $estimate {format %.1f $d}] " / "] $cost]
    # build: take out the probes not needed, add the missing cells
    if {[llength $masters] < 2} {
      set added [lsearch -all -inline -not -exact $added [$block findInst $probe]]
      remove_named [list $probe]
      set names [list $last]
    }
    if {[llength $masters] == 0} {
      set added [lsearch -all -inline -not -exact $added [$block findInst $last]]
      remove_named [list $last]
      set names {}
    }
    while {[llength $names] < [llength $masters]} {
      set load [get_pins [lindex $names 0]/A]
      set name scan_trim_[string map {. _} $root]_[llength $names]
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $load] -location $location \
        -buffer_name $name -net_name ${name}_net
      set new [driver_of [sta::sta_to_db_pin $load]]
      lappend added $new
      set names [linsert $names 0 [$new getName]]
    }
    foreach name $names master $masters {
      replace_cell $name $master
    }
    brx_update_timing
    set delays [trim_delays]
    set cost [chain_cost $root $delays]
    utl::info FLW 984 [format "scan_clk ECO: %s, trim built {%s}, %s ps, score %.3f." $root $masters \
      [join [lmap d $delays {format %.1f $d}] " / "] $cost]
    set improved [llength $names]
    while {$improved} {
      set improved 0
      foreach name $names {
        set current [[[$block findInst $name] getMaster] getName]
        foreach cell $cells {
          if {$cell eq $current} {
            continue
          }
          replace_cell $name $cell
          brx_update_timing
          set trial [trim_delays]
          set trial_cost [chain_cost $root $trial]
          if {$trial_cost < $cost - 1e-6} {
            set cost $trial_cost
            set delays $trial
            set current $cell
            set improved 1
            utl::info FLW 984 [format "scan_clk ECO: %s, %s as %s: %s ps, score %.3f." $root $name $cell \
              [join [lmap d $delays {format %.1f $d}] " / "] $cost]
          }
        }
        replace_cell $name $current
      }
    }
    brx_update_timing
    set delays [trim_delays]
    set full [chain_of $root $root_mterm]
    if {[lindex $full 0] ne $first} {
      error "scan_clk ECO: $root's chain no longer starts at $first"
    }
    # every net after the first cell is routed again; the branch net keeps
    # its wires
    dict set chain_nets [[[[$block findInst $root] findITerm $root_mterm] getNet] getName] 1
    foreach name [lrange $full 1 end] {
      dict set chain_nets [[[[$block findInst $name] findITerm A] getNet] getName] 1
    }
    set masters [lmap name $full {[[$block findInst $name] getMaster] getName}]
    puts $report [format "%s {%s} {%s} {%s}" $root $masters [lmap d $delays {format %.1f $d}] [dict get $windows $root]]
    utl::info FLW 987 [format "scan_clk ECO: %s, trim: chain of %d cells, %s ps at %s." $root [llength $full] \
      [join [lmap d $delays {format %.1f $d}] " / "] $corners]
  }
  measure trimmed
} else {
  puts $report "# root cell, chain (cells from the branch net to the root pin), delay at each of $corners (ps, chain nets unannotated), windows"
  set uses [multisets [llength $cells] [expr {$chain_size - 1}]]
  dict for {root unused} $windows {
    set inst [$block findInst $root]
    set root_mterm [dict get $roots $root]
    set root_pin [get_pins $root/$root_mterm]
    set root_out [get_pins $root/Y]
    brx_update_timing
    set root_delay [dict create]
    set root_slew [dict create]
    foreach corner $corners {
      dict set root_delay $corner [expr {[scan_arrival $root_out $corner] - [scan_arrival $root_pin $corner]}]
      dict set root_slew $corner [pin_slew $root_pin $corner]
    }
    utl::info FLW 994 [format "scan_clk ECO: %s, root cell delay %s ps, slew at its scan_clk pin %s ps." $root \
      [join [lmap c $corners {format %.1f [dict get $root_delay $c]}] " / "] \
      [join [lmap c $corners {format %.1f [dict get $root_slew $c]}] " / "]]
    dict set chain_nets [[[$inst findITerm $root_mterm] getNet] getName] 1
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    # the last cell, driving the root pin, and one in front of it
    set chain {}
    foreach position {last earlier} {
      set load [expr {$position eq "last" ? $root_pin : [get_pins [lindex $chain 0]/A]}]
      set name scan_delay_[string map {. _} $root]_[llength $chain]
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $load] -location $location \
        -buffer_name $name -net_name ${name}_net
      set net [[sta::sta_to_db_pin $load] getNet]
      set new [[$net getFirstOutput] getInst]
      lappend added $new
      dict set chain_nets [$net getName] 1
      set chain [linsert $chain 0 [$new getName]]
    }
    lassign $chain probe last
    first_slew [get_pins $probe/A]
    # delay of each cell as the last (the earlier cell at its first choice),
    # then as an earlier one (the last at its first choice)
    set as_last {}
    set as_earlier {}
    foreach cell $cells {
      replace_cell $last $cell
      brx_update_timing
      set alone [chain_delays [get_pins $last/A] $root_pin]
      lappend as_last $alone
      utl::info FLW 979 [format "scan_clk ECO: %s, %s as the last cell adds %s ps." $root $cell \
        [join [lmap d $alone {format %.1f $d}] " / "]]
    }
    replace_cell $last [lindex $cells 0]
    foreach cell $cells {
      replace_cell $probe $cell
      brx_update_timing
      set step_delay [lmap a [chain_delays [get_pins $probe/A] $root_pin] b [lindex $as_last 0] {expr {$a - $b}}]
      lappend as_earlier $step_delay
      utl::info FLW 979 [format "scan_clk ECO: %s, %s as an earlier cell adds %s ps." $root $cell \
        [join [lmap d $step_delay {format %.1f $d}] " / "]]
    }

    # the best combination by the measured delays
    set best ""
    for {set l 0} {$l < [llength $cells]} {incr l} {
      foreach use $uses {
        if {![llength $use]} {
          continue
        }
        set d [lindex $as_last $l]
        foreach i $use {
          set d [vsum $d [lindex $as_earlier $i]]
        }
        set c [chain_cost $root $d]
        if {$best eq "" || $c < [lindex $best 0] - 1e-9} {
          set best [list $c $l $use $d]
        }
      }
    }
    lassign $best cost l use estimate
    set masters [concat [lmap i $use {lindex $cells $i}] [list [lindex $cells $l]]]
    utl::info FLW 993 [format "scan_clk ECO: %s, chosen {%s}, estimate %s ps, score %.3f." $root $masters \
      [join [lmap d $estimate {format %.1f $d}] " / "] $cost]

    # build it: the probe is the first earlier cell
    while {[llength $chain] < [llength $masters]} {
      set load [get_pins [lindex $chain 0]/A]
      set name scan_delay_[string map {. _} $root]_[expr {[llength $chain] + 1}]
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $load] -location $location \
        -buffer_name $name -net_name ${name}_net
      set net [[sta::sta_to_db_pin $load] getNet]
      set new [[$net getFirstOutput] getInst]
      lappend added $new
      dict set chain_nets [$net getName] 1
      set chain [linsert $chain 0 [$new getName]]
    }
    foreach name $chain master $masters {
      replace_cell $name $master
    }
    first_slew [get_pins [lindex $chain 0]/A]
    brx_update_timing
    set delays [chain_delays [get_pins [lindex $chain 0]/A] $root_pin]
    set cost [chain_cost $root $delays]
    utl::info FLW 984 [format "scan_clk ECO: %s, built {%s}, %s ps, score %.3f." $root $masters \
      [join [lmap d $delays {format %.1f $d}] " / "] $cost]

    # refine one position at a time while the score falls
    set improved 1
    while {$improved} {
      set improved 0
      foreach name $chain {
        set current [[[$block findInst $name] getMaster] getName]
        foreach cell $cells {
          if {$cell eq $current} {
            continue
          }
          replace_cell $name $cell
          brx_update_timing
          set trial [chain_delays [get_pins [lindex $chain 0]/A] $root_pin]
          set trial_cost [chain_cost $root $trial]
          if {$trial_cost < $cost - 1e-6} {
            set cost $trial_cost
            set delays $trial
            set current $cell
            set improved 1
            utl::info FLW 984 [format "scan_clk ECO: %s, %s as %s: %s ps, score %.3f." $root $name $cell \
              [join [lmap d $delays {format %.1f $d}] " / "] $cost]
          }
        }
        replace_cell $name $current
      }
    }
    brx_update_timing
    set delays [chain_delays [get_pins [lindex $chain 0]/A] $root_pin]
    set masters [lmap name $chain {[[$block findInst $name] getMaster] getName}]
    puts $report [format "%s {%s} {%s} {%s}" $root $masters [lmap d $delays {format %.1f $d}] [dict get $windows $root]]
    utl::info FLW 987 [format "scan_clk ECO: %s gets %d cells, %s ps at %s." $root [llength $chain] \
      [join [lmap d $delays {format %.1f $d}] " / "] $corners]
    sta::remove_delay_slew_annotations
  }
  measure chains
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
