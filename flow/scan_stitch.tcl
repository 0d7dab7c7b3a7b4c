# Scan chains are stitched by location after detailed placement. Each chain
# stays within one clock tree, so no lockup latch is needed, and the trees
# share the 16 chains so that the longest chain is as short as it can be.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# clock tree of a register: back through buffers, inverters and clock gates
# to the cell or port that roots it
proc scan_clock_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set driver [$output getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      incr inversions [string match INV* $master]
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$net eq "NULL"} {
    error "scan stitch: [$inst getName] has no clock"
  }
  return [expr {$inversions % 2 ? "[$net getName]_inverted" : [$net getName]}]
}

proc scan_pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a group of registers in two along its longer side, with as many
# registers on each side as its chains hold, until each part is one chain.
proc scan_partition {points lengths} {
  if {[llength $lengths] == 1} {
    return [list $points]
  }
  set half [expr {[llength $lengths] / 2}]
  set count [tcl::mathop::+ {*}[lrange $lengths 0 $half-1]]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  return [concat \
    [scan_partition [lrange $sorted 0 $count-1] [lrange $lengths 0 $half-1]] \
    [scan_partition [lrange $sorted $count end] [lrange $lengths $half end]]]
}

# Serpentine through bands of equal count, with an even number of bands so
# that the chain starts and ends on the same side, the side nearer its pins.
# The band count balances the band length against the zigzag inside a band.
proc scan_serpentine {points pin_x pin_y} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set bands [expr {max(2, 2 * round(sqrt([llength $points] * $height / (3.0 * $width)) / 2))}]
  set per_band [expr {int(ceil([llength $points] / double($bands)))}]

  set best ""
  foreach start_east {0 1} {
    foreach upward {0 1} {
      set by_y [lsort -integer -index 2 [expr {$upward ? "-increasing" : "-decreasing"}] $points]
      set order {}
      for {set band 0} {$band < $bands} {incr band} {
        set slice [lrange $by_y [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
        set east_first [expr {($band % 2 == 0) == $start_east}]
        lappend order {*}[lsort -integer -index 1 [expr {$east_first ? "-decreasing" : "-increasing"}] $slice]
      }
      lassign [lrange [lindex $order 0] 1 2] x0 y0
      lassign [lrange [lindex $order end] 1 2] x1 y1
      set cost [expr {abs($x0 - $pin_x) + abs($y0 - $pin_y) + abs($x1 - $pin_x) + abs($y1 - $pin_y)}]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set best_order $order
      }
    }
  }
  return $best_order
}

# scan flops by clock tree
set trees {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend trees [scan_clock_tree $inst] [list $inst $x $y]
}
set tree_names [lsort [dict keys $trees]]
if {[llength $tree_names] > $chain_count} {
  error "scan stitch: [llength $tree_names] clock trees for $chain_count chains"
}

# Every tree gets one chain, and each further chain goes to the tree whose
# chains are then the longest.
set chains_of [dict create]
foreach tree $tree_names {
  dict set chains_of $tree 1
}
for {set spare [expr {$chain_count - [llength $tree_names]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  foreach tree $tree_names {
    set length [expr {int(ceil([llength [dict get $trees $tree]] / double([dict get $chains_of $tree])))}]
    if {$longest eq "" || $length > $longest} {
      set longest $length
      set busiest $tree
    }
  }
  dict incr chains_of $busiest
}

# pins of each chain
set pins {}
for {set index 0} {$index < $chain_count} {incr index} {
  foreach side {scan_in scan_out} {
    set bterm [$block findBTerm "$side\[$index\]"]
    if {$bterm eq "NULL"} {
      error "scan stitch: no port $side\[$index\]"
    }
    dict set pins $index $side $bterm
  }
}

# Chains are numbered by tree in name order. Within a tree they are matched
# to the pins from south to north.
set chains {}
set index 0
foreach tree $tree_names {
  set points [dict get $trees $tree]
  set count [dict get $chains_of $tree]
  set lengths {}
  for {set part 0} {$part < $count} {incr part} {
    lappend lengths [expr {[llength $points] / $count + ($part < [llength $points] % $count)}]
  }
  set groups {}
  foreach group [scan_partition $points $lengths] {
    set ys [lmap point $group {lindex $point 2}]
    lappend groups [list [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}] $group]
  }
  foreach entry [lsort -real -index 0 $groups] {
    lassign [scan_pin_center [dict get $pins $index scan_in]] in_x in_y
    lassign [scan_pin_center [dict get $pins $index scan_out]] out_x out_y
    set order [scan_serpentine [lindex $entry 1] [expr {($in_x + $out_x) / 2}] [expr {($in_y + $out_y) / 2}]]

    # The chain starts at the end nearer scan_in.
    lassign [lrange [lindex $order 0] 1 2] x0 y0
    lassign [lrange [lindex $order end] 1 2] x1 y1
    if {abs($x1 - $in_x) + abs($y1 - $in_y) < abs($x0 - $in_x) + abs($y0 - $in_y)} {
      set order [lreverse $order]
    }

    # A chain must not end on the first stage of a synchronizer, which
    # would then drive scan_out straight from a metastable node.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match *sync*.meta* [[lindex $order $last 0] getName]]} {
        break
      }
    }
    if {$last < 0} {
      error "scan stitch: chain $index holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    dict set chains $index [dict create tree $tree order $order]
    incr index
  }
}

# port buffer master, the one the flow gave the output ports
set buffer_master ""
foreach iterm [[[dict get $pins 0 scan_out] getNet] getITerms] {
  if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set buffer_master [[$iterm getInst] getMaster]
  }
}
if {$buffer_master eq ""} {
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
}
set core [$block getCoreArea]

# stitch
set removed_ties 0
set wire_total 0.0
dict for {index chain} $chains {
  set order [dict get $chain order]

  # scan_in through an input buffer at the pin
  set in_term [dict get $pins $index scan_in]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $in_net
  }
  set in_buffer ""
  foreach iterm [$in_net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set in_buffer [$iterm getInst]
    }
  }
  if {$in_buffer eq ""} {
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    lassign [scan_pin_center $in_term] pin_x pin_y
    $in_buffer setLocation [expr {min($pin_x, [$core xMax] - [$buffer_master getWidth])}] $pin_y
    $in_buffer setPlacementStatus PLACED
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect [odb::dbNet_create $block "scan_in_$index"]
  }
  set previous [[$in_buffer findITerm Y] getNet]

  # each QN to the next SI
  foreach point $order {
    set inst [lindex $point 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "scan stitch: [$inst getName] has its scan input connected already"
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $qn connect $previous
    }
  }

  # The last QN drives scan_out through the port buffer, which loses the tie
  # cell that held scan_out low.
  set out_term [dict get $pins $index scan_out]
  set out_net [$out_term getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq ""} {
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        incr removed_ties
      }
    }
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    lassign [scan_pin_center $out_term] pin_x pin_y
    $out_buffer setLocation [expr {min($pin_x, [$core xMax] - [$buffer_master getWidth])}] $pin_y
    $out_buffer setPlacementStatus PLACED
    [$out_buffer findITerm Y] connect $out_net
  } else {
    set tie_net [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] disconnect
    if {$tie_net ne "NULL"} {
      foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy $tie
          incr removed_ties
        }
      }
      if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
  }
  [$out_buffer findITerm A] connect $previous

  # estimated wire, pins included
  set wire 0
  lassign [scan_pin_center $in_term] last_x last_y
  foreach point [concat $order [list [list $out_term {*}[scan_pin_center $out_term]]]] {
    lassign [lrange $point 1 2] x y
    incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  dict set chains $index wire [ord::dbu_to_microns $wire]
  set wire_total [expr {$wire_total + [ord::dbu_to_microns $wire]}]
}
if {$removed_ties != $chain_count} {
  utl::warn FLW 921 "Scan stitch: $removed_ties tie cells removed from $chain_count scan outputs."
}

# The first and last links run hundreds of microns to the pins, and the last
# flop drives its functional loads as well, so the new nets are repaired
# before the new cells are legalized. The flow sets its list of barred cells
# only after this hook.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# chain table, the description that the shift simulation reads, and the
# order of every chain from scan_in
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}]
set description [open $results/scan_chains.txt w]
puts $description "# chain tree length inverted first last"
set order_file [open $results/scan_order.txt w]
puts $order_file "# chain position instance"
puts [format "%5s  %-12s %6s %9s  %-44s %s" chain tree length wire_um first last]
dict for {index chain} $chains {
  set order [dict get $chain order]
  set first [[lindex $order 0 0] getName]
  set last [[lindex $order end 0] getName]
  puts [format "%5d  %-12s %6d %9.0f  %-44s %s" $index [dict get $chain tree] [llength $order] \
    [dict get $chain wire] $first $last]
  puts $description "$index [dict get $chain tree] [llength $order] [expr {[llength $order] % 2}] $first $last"
  set position 0
  foreach point $order {
    puts $order_file "$index $position [[lindex $point 0] getName]"
    incr position
  }
}
close $description
close $order_file
utl::info FLW 920 "Scan stitch: [dict size $chains] chains, [format %.0f $wire_total] um of estimated chain wire, $removed_ties tie cells removed."
