# Clock ECO on the routed block, ahead of the functional repair of eco.tcl.
#
# Port budgets count from the mean clock arrival at the port registers, and
# sign-off allows each of them 5% of the period (50 ps) from that mean. On
# r008, 12 to 19 of the 326 core_clk port registers (allocator outputs) sat
# on leaves up to 71.5 ps after the mean, and the worst setup path ended on
# a port register 33 ps before it. Three clock pins on one leaf net passed
# the clock slew limit at TT (62.8 ps against 60).
#
# Each such clock pin moves to a nearby leaf net of the same clock behind
# the same gate or mux (the first cell above the leaf that is not a buffer)
# which has room for it: a late port register to a leaf 15 to 38 ps after
# the mean, an early one (over 25 ps before it) to a leaf up to 20 ps before
# it, one before the mean whose D pin has under 10 ps of setup slack to a
# leaf later by what it misses and at most 12 ps past the mean, a register with the worst clock-pin slew to a leaf
# within 10 ps of its own arrival. The wires of every leaf net
# that gains or loses a pin are removed here; eco_route.tcl routes them.
# Arrivals are the latest rising ones over the loaded corners (the slow
# corner), on the extracted parasitics of the finishing stage.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(BRX_ECO_SOURCE)
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}

# limits and margins (ps, um)
set port_window 38.0     ;# port registers later than the mean by more than this move
set port_near 15.0       ;# to a leaf this much to port_far after the mean
set port_far 38.0
set early_window 25.0    ;# port registers earlier than the mean by more than this
set early_near 0.0       ;# move to a leaf between early_far before the mean and
set early_far 20.0       ;# early_near before it
set setup_margin 10.0    ;# an early port register whose D pin has less setup
set early_past 12.0      ;# slack moves later by the difference, up to this past the mean
set slew_share 0.93      ;# register clock pins within this share of the worst slew
set slew_pins_max 12     ;# move, at most this many
set slew_window 10.0     ;# a slew move keeps the arrival within this
set max_distance 60.0    ;# from the pin to the new leaf's driver
set max_fanout 30        ;# sinks on a leaf after the move
set max_added 3          ;# pins that one leaf may gain

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc latest_arrival {pin clock_name} {
  set latest -1.0
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      lassign [split [$path tag] " "] index scene transition clock edge
      if {$edge ne "^" || $clock ne $clock_name} {
        continue
      }
      set arrival [expr {[$path arrival] * 1e12}]
      if {$arrival > $latest} {
        set latest $arrival
      }
    }
    $iterator finish
  }
  return $latest
}

# worst setup slack (ps) at the D pin of a register
proc data_setup_slack {inst} {
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL"} {
    return 1e6
  }
  set slack [get_property [sta_pin $iterm] slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e6
  }
  return $slack
}

# the timer's pin of a database pin (the database escapes brackets in names)
proc sta_pin {iterm} {
  return [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return NULL
}

# the first cell above a leaf net that is not a buffer or an inverter
proc tree_root {net} {
  global root_cache
  set start [$net getName]
  if {[info exists root_cache($start)]} {
    return $root_cache($start)
  }
  set root ""
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root "port:[$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set root [$inst getName]
      break
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      set root [$inst getName]
      break
    }
    set net $next
  }
  set root_cache($start) $root
  return $root
}

# leaf nets: clock nets driven by a clock buffer that drive register pins
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  dict set leaves [$net getName] [dict create net $net driver $driver sinks $sinks added 0 \
    x [expr {double($x) / $dbu}] y [expr {double($y) / $dbu}]]
}

utl::info FLW 966 "Clock ECO: [dict size $leaves] leaf nets."
if {![dict size $leaves]} {
  error "Clock ECO: no leaf nets found."
}

# port registers of core_clk
set clock_ports {core_clk pcs10_clk pcs1_clk ring_clk scan_clk}
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && ![regexp {rst_n$|^scan_} $name]} {
    lappend data_inputs $port
  }
}
set port_regs [dict create]
foreach cell [concat [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] \
  [get_fanout -from $data_inputs -endpoints_only -only_cells -flat]] {
  dict set port_regs [sta::sta_to_db_inst $cell] 1
}
# arrivals are read from the timer's search, which this brings up to date
report_worst_slack -max
set port_pins {}
set sum 0.0
foreach inst [dict keys $port_regs] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set arrival [latest_arrival [sta_pin $iterm] core_clk]
  if {$arrival < 0} {
    continue
  }
  lappend port_pins [list $iterm $arrival]
  set sum [expr {$sum + $arrival}]
}
if {![llength $port_pins]} {
  error "Clock ECO: no core_clk port registers found."
}
set mean [expr {$sum / [llength $port_pins]}]
set spread 0.0
foreach entry $port_pins {
  set spread [expr {max($spread, abs([lindex $entry 1] - $mean))}]
}
utl::info FLW 960 [format "Clock ECO: %d core_clk port registers, mean arrival %.1f ps, largest distance %.1f ps." \
  [llength $port_pins] $mean $spread]

# arrival at each leaf's driver output, per clock, on demand
proc leaf_arrival {leaf_name clock_name} {
  global leaves leaf_arrivals
  set key "$leaf_name $clock_name"
  if {![info exists leaf_arrivals($key)]} {
    set driver [dict get $leaves $leaf_name driver]
    set leaf_arrivals($key) [latest_arrival [sta_pin $driver] $clock_name]
  }
  return $leaf_arrivals($key)
}

# the nearest leaf for a pin under the same root whose arrival lies in [low, high]
proc find_leaf {iterm clock_name low high} {
  global leaves max_distance max_fanout max_added dbu
  set net [$iterm getNet]
  set root [tree_root $net]
  lassign [[$iterm getInst] getLocation] px py
  set px [expr {double($px) / $dbu}]
  set py [expr {double($py) / $dbu}]
  set best ""
  set best_distance $max_distance
  dict for {name leaf} $leaves {
    if {$name eq [$net getName]} {
      continue
    }
    set distance [expr {abs([dict get $leaf x] - $px) + abs([dict get $leaf y] - $py)}]
    if {$distance >= $best_distance} {
      continue
    }
    if {[dict get $leaf sinks] + 1 > $max_fanout || [dict get $leaf added] >= $max_added} {
      continue
    }
    if {[tree_root [dict get $leaf net]] ne $root} {
      continue
    }
    set arrival [leaf_arrival $name $clock_name]
    if {$arrival < $low || $arrival > $high} {
      continue
    }
    set best $name
    set best_distance $distance
  }
  return $best
}

set moves {}
# port registers far from the mean
foreach entry [lsort -real -decreasing -index 1 $port_pins] {
  lassign $entry iterm arrival
  # A late register moves only as far as needed, since every picosecond of
  # the move is taken from the setup slack of the paths into it. An early
  # one moves closer to the mean, which the port budgets count from: the
  # worst setup path of r008 ended on such a register, 33 ps before the mean.
  if {$arrival > $mean + $port_window} {
    set leaf [find_leaf $iterm core_clk [expr {$mean + $port_near}] [expr {$mean + $port_far}]]
  } elseif {$arrival < $mean && [set slack [data_setup_slack [$iterm getInst]]] < $setup_margin} {
    # A register before the mean that misses setup moves later by at least
    # what it misses (5 ps or more); the functional repair that follows
    # takes the rest of the margin.
    set leaf [find_leaf $iterm core_clk [expr {$arrival + max(5.0, -$slack)}] \
      [expr {$mean + $early_past}]]
  } elseif {$arrival < $mean - $early_window} {
    set leaf [find_leaf $iterm core_clk [expr {$mean - $early_far}] [expr {$mean - $early_near}]]
  } else {
    continue
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$leaf eq ""} {
    utl::warn FLW 961 [format "Clock ECO: no leaf for port register %s at %.1f ps." $name $arrival]
    continue
  }
  lappend moves [list $iterm $leaf [format "port register %s at %.1f ps, leaf %s at %.1f ps" \
    $name $arrival $leaf [leaf_arrival $leaf core_clk]]]
  dict set leaves $leaf added [expr {[dict get $leaves $leaf added] + 1}]
  dict set leaves $leaf sinks [expr {[dict get $leaves $leaf sinks] + 1}]
}

# Register clock pins with the worst slew at the slow corner. Sign-off
# judges clock-pin slew at TT, which this session does not load, so the pins
# within a share of the worst one at the slow corner stand for those.
set slew_pins {}
set worst_slew 0.0
dict for {name leaf} $leaves {
  foreach iterm [[dict get $leaf net] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      continue
    }
    set slew [get_property [sta_pin $iterm] slew_max]
    lappend slew_pins [list $iterm $slew]
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
}
set slew_pins [lrange [lsort -real -decreasing -index 1 $slew_pins] 0 [expr {$slew_pins_max - 1}]]
set moved_slew {}
foreach entry $slew_pins {
  if {[lindex $entry 1] >= $slew_share * $worst_slew} {
    lappend moved_slew $entry
  }
}
set slew_pins $moved_slew
utl::info FLW 962 [format "Clock ECO: worst register clock-pin slew %.1f ps at the slow corner; %d pins within %.0f%% of it move." \
  $worst_slew [llength $slew_pins] [expr {100 * $slew_share}]]
foreach entry [lsort -real -decreasing -index 1 $slew_pins] {
  lassign $entry iterm slew
  set clocks [get_property [sta_pin $iterm] clocks]
  set clock_name [get_name [lindex $clocks 0]]
  set arrival [latest_arrival [sta_pin $iterm] $clock_name]
  set leaf [find_leaf $iterm $clock_name [expr {$arrival - $slew_window}] [expr {$arrival + $slew_window}]]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$leaf eq ""} {
    utl::warn FLW 963 [format "Clock ECO: no leaf for %s (slew %.1f ps)." $name $slew]
    continue
  }
  lappend moves [list $iterm $leaf [format "clock pin %s with slew %.1f ps at %.1f ps, leaf %s" \
    $name $slew $arrival $leaf]]
  dict set leaves $leaf added [expr {[dict get $leaves $leaf added] + 1}]
  dict set leaves $leaf sinks [expr {[dict get $leaves $leaf sinks] + 1}]
}

# the moves, and the wires of every net that changed
set dirty [dict create]
foreach move $moves {
  lassign $move iterm leaf text
  set old [$iterm getNet]
  set new [dict get $leaves $leaf net]
  dict set dirty [$old getName] $old
  dict set dirty [$new getName] $new
  $iterm disconnect
  $iterm connect $new
  utl::info FLW 964 "Clock ECO: $text"
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 965 "Clock ECO: [llength $moves] clock pins moved; wires of [dict size $dirty] leaf nets removed."
if {[info exists ::env(BRX_ECO_CLOCK_DRY)] && $::env(BRX_ECO_CLOCK_DRY)} {
  exit 0
}
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_clock.odb
