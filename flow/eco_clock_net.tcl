# Clock net ECO on the routed block, after the clock moves of eco_clock.tcl
# (or on the source round's database as it is) and ahead of the functional
# repair of eco.tcl: clock nets split in two, and leaf buffers hung one
# level higher in their tree.
#
# Slew. On r020 (and on both of its ECO rounds) sign-off read 136.3 ps of
# clock slew at TT, against 60 ps, at seven pins of one ring_clk branch net,
# clknet_2_0_0_clk_ring: a BUFx24 drives ten leaf buffers and one register
# over a long net, and its output slew of 25 ps becomes 100 to 135 ps at
# the far loads (wire resistance, not load: a larger driver does not help).
# Every clock tree net whose worst clock-pin slew at the slow corner, on the
# source's extraction, exceeds BRX_SPLIT_SLEW ps is split.
#
# Port skew. On the second ECO round of r020, sign-off read core_clk's port
# registers up to 54.9 ps from their mean clock arrival at SS (limit 50):
# the allocator's report registers hang on twelve leaves behind
# clkbuf_split_6, one BUFx24 that drives fourteen loads (37 ps of output
# slew, leaves 32 to 44 ps after its input), and on two leaves behind
# clkbuf_split_8, 48 ps after the mean on the flow's extraction. The nets of
# BRX_SPLIT_NETS are split as well, which takes about half of their
# driver's load and wire; each leaf buffer of BRX_REHANG has its input moved
# from its net to the input net of that net's driver, which takes one
# buffer stage out of its latency.
#
# A split: the loads fall into two groups by place (two-means on the cell
# centres, seeded with the two loads farthest apart). The group whose
# centre lies further from the driver moves to a new net, driven by a copy
# of the driver (same master) whose input joins the driver's input net. The
# copy stands at the centre of its group, on the x of the VDD strap nearest
# to it (flow/eco_ir.tcl: a strong buffer far from a strap raised the IR
# drop), legalised with every other cell held. The wires of every net
# concerned are removed here; eco_route.tcl routes them.
#
# Every multi-pin net without wires on leaving (those of this step and of
# any step before it) is written to 6_0_eco_ir_nets.txt, so that eco.tcl,
# with BRX_ECO_IR_ESTIMATE = 1, times them on the placement estimate and not
# on the source's extraction of their old wires.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(BRX_ECO_SOURCE)
set limit $::env(BRX_SPLIT_SLEW)
set named_splits [expr {[info exists ::env(BRX_SPLIT_NETS)] ? $::env(BRX_SPLIT_NETS) : {}}]
set rehang [expr {[info exists ::env(BRX_REHANG)] ? $::env(BRX_REHANG) : {}}]
read_db $::env(RESULTS_DIR)/6_0_eco_clock.odb
read_sdc $source_dir/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $source_dir/6_final.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

# worst slew (ps) at a pin, both transitions, slow corner
proc pin_slew {iterm} {
  set pin [sta_pin $iterm]
  if {$pin eq "NULL" || $pin eq ""} {
    error "Clock split: no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  return [expr {max($rise, $fall)}]
}

# vertical VDD straps on M3 and M5 (as in flow/eco_ir.tcl)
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
proc strap_x {x y} {
  global straps
  set best {}
  foreach strap $straps {
    lassign $strap sx y0 y1
    if {$y < $y0 || $y > $y1} {
      continue
    }
    if {![llength $best] || abs($sx - $x) < [lindex $best 0]} {
      set best [list [expr {abs($sx - $x)}] $sx]
    }
  }
  if {![llength $best]} {
    return $x
  }
  return [lindex $best 1]
}

# clock tree nets over the limit
set splits {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {![regexp {^(BUF|INV)} [$master getName]]} {
    continue
  }
  # Sign-off judges the slew at clock pins (registers, latches, clock
  # gates, macros), not at the inputs of tree buffers or clock muxes: a tree
  # net is split for the slew at its clock pins only.
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [pin_slew $iterm]
      lappend loads [list $iterm $slew]
      set load_master [[$iterm getInst] getMaster]
      if {[$load_master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$load_master getName]]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  set named [expr {[lsearch -exact $named_splits [$net getName]] >= 0}]
  if {(!$named && $worst <= $limit) || ($named && [llength $loads] < 4)} {
    continue
  }
  lappend splits [list $net $driver $loads $worst]
  utl::info FLW 1015 [format "Clock split: %s, %d loads, worst clock-pin slew %.1f ps%s." [$net getName] \
    [llength $loads] $worst [expr {$named ? " (named)" : ""}]]
}
foreach name $named_splits {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "Clock split: no net $name (BRX_SPLIT_NETS)"
  }
  if {[lsearch -exact [lmap split $splits {[lindex $split 0] getName}] $name] < 0} {
    error "Clock split: $name (BRX_SPLIT_NETS) is no routed clock net driven by a tree buffer, with four loads or more"
  }
}
utl::info FLW 1010 "Clock split: [llength $splits] clock nets to split (clock-pin slew over $limit ps at the slow corner, or named)."
if {![llength $splits] && ![llength $rehang]} {
  error "Clock split: no clock net to split and no buffer to hang higher"
}

remove_fillers
set dirty [dict create]
set added {}
# the tree's own nets and buffers are marked do-not-touch; the marks go back
# on once the edits are done
set untouched {}
proc brx_touch {object} {
  global untouched
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend untouched $object
  }
}
foreach split $splits {
  lassign $split net driver loads worst
  set dinst [$driver getInst]
  set master [$dinst getMaster]
  lassign [center $dinst] dx dy
  # two-means on the load centres, seeded with the farthest pair
  set points {}
  foreach load $loads {
    lappend points [center [[lindex $load 0] getInst]]
  }
  set seed {0 1}
  set far -1
  for {set i 0} {$i < [llength $points]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $points]} {incr j} {
      lassign [lindex $points $i] xi yi
      lassign [lindex $points $j] xj yj
      set d [expr {abs($xi - $xj) + abs($yi - $yj)}]
      if {$d > $far} {
        set far $d
        set seed [list $i $j]
      }
    }
  }
  set c0 [lindex $points [lindex $seed 0]]
  set c1 [lindex $points [lindex $seed 1]]
  for {set pass 0} {$pass < 20} {incr pass} {
    set g0 {}
    set g1 {}
    for {set i 0} {$i < [llength $points]} {incr i} {
      lassign [lindex $points $i] x y
      set d0 [expr {abs($x - [lindex $c0 0]) + abs($y - [lindex $c0 1])}]
      set d1 [expr {abs($x - [lindex $c1 0]) + abs($y - [lindex $c1 1])}]
      if {$d0 <= $d1} { lappend g0 $i } else { lappend g1 $i }
    }
    set new {}
    foreach group [list $g0 $g1] {
      set sx 0.0
      set sy 0.0
      foreach i $group {
        lassign [lindex $points $i] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set n [expr {max(1, [llength $group])}]
      lappend new [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    if {$new eq [list $c0 $c1]} {
      break
    }
    lassign $new c0 c1
  }
  # the group further from the driver moves
  set d0 [expr {abs([lindex $c0 0] - $dx) + abs([lindex $c0 1] - $dy)}]
  set d1 [expr {abs([lindex $c1 0] - $dx) + abs([lindex $c1 1] - $dy)}]
  if {$d0 > $d1} {
    set moving $g0
    set target $c0
  } else {
    set moving $g1
    set target $c1
  }
  if {![llength $moving] || [llength $moving] == [llength $loads]} {
    utl::warn FLW 1011 "Clock split: [$net getName] does not split."
    continue
  }
  set input_net [[$dinst findITerm A] getNet]
  if {$input_net eq "NULL"} {
    error "Clock split: [$dinst getName] has no input net"
  }
  brx_touch $net
  brx_touch $input_net
  brx_touch $dinst
  set name "[$dinst getName]_split"
  set copy [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block "[$net getName]_split"]
  $new_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $new_net
  foreach iterm [$copy getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {[$mterm getSigType] eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
  set tx [strap_x [expr {int([lindex $target 0])}] [expr {int([lindex $target 1])}]]
  set width [$master getWidth]
  set height [$master getHeight]
  $copy setLocation [expr {$tx - $width / 2}] [expr {int([lindex $target 1]) - $height / 2}]
  $copy setPlacementStatus PLACED
  lappend added $copy
  set moved_names {}
  foreach i $moving {
    set iterm [lindex [lindex $loads $i] 0]
    $iterm disconnect
    $iterm connect $new_net
    lappend moved_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set dirty [$net getName] $net
  dict set dirty [$input_net getName] $input_net
  dict set dirty [$new_net getName] $new_net
  utl::info FLW 1012 [format "Clock split: %s (%s, worst clock-pin slew %.1f ps, %d loads): %d loads to %s at (%.2f, %.2f): %s" \
    [$net getName] [$master getName] $worst [llength $loads] [llength $moving] $name \
    [expr {double($tx) / $dbu}] [expr {[lindex $target 1] / $dbu}] [join $moved_names " "]]
}
if {[llength $splits] && ![llength $added]} {
  error "Clock split: no net split"
}

# leaf buffers one level higher
foreach name $rehang {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Clock rehang: no instance $name (BRX_REHANG)"
  }
  set input [$inst findITerm A]
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    error "Clock rehang: the input net of $name has no tree buffer for a driver"
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL"} {
    error "Clock rehang: [[$driver getInst] getName] has no input net"
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads < 2} {
    error "Clock rehang: $name is the only load of [$net getName]"
  }
  brx_touch $net
  brx_touch $parent
  brx_touch $inst
  $input disconnect
  $input connect $parent
  dict set dirty [$net getName] $net
  dict set dirty [$parent getName] $parent
  utl::info FLW 1016 "Clock rehang: $name from [$net getName] to [$parent getName], ahead of [[$driver getInst] getName]."
}

# legalise the copies with every other cell held
if {[llength $added]} {
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
}
foreach inst $added {
  lassign [$inst getLocation] x y
  utl::info FLW 1013 [format "Clock split: %s legalised at (%.2f, %.2f)." [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach object $untouched {
  $object setDoNotTouch 1
}
foreach inst $added {
  if {[[$block findNet [[[$inst findITerm A] getNet] getName]] isDoNotTouch]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
# every multi-pin signal or clock net left without wires
set open {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend open [$net getName]
}
set channel [open $::env(RESULTS_DIR)/6_0_eco_ir_nets.txt w]
puts -nonewline $channel [join $open "\n"]
close $channel
utl::info FLW 1014 "Clock net ECO: [llength $added] buffers added, [llength $rehang] leaf buffers hung higher; [llength $open] nets without wires listed for the estimate."
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_clock.odb
