# The tree builder puts macro clock pins on a macro tree of their own, which
# clocks the SRAMs well ahead of the registers that they exchange data with.
# Their clock pins therefore leave the clock nets before the tree is built,
# and each one gets a leaf buffer of its own afterwards, driven from the
# register tree one level above the leaves, so that it sees a leaf's arrival.

set ::brx_buffer_masters [dict create]

proc brx_sram_clock_pins {} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [get_property [brx_sta_pin $iterm] is_clock]} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

proc brx_sram_clock_detach {} {
  set ::brx_sram_clocks {}
  foreach iterm [brx_sram_clock_pins] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 910 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock net."
    }
    lappend ::brx_sram_clocks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
  utl::info FLW 911 "SRAM clocks: [llength $::brx_sram_clocks] macro clock pins taken off their nets."
}

proc brx_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::brx_buffer_masters $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set ::brx_buffer_masters $master [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  return [dict get $::brx_buffer_masters $master]
}

proc brx_buffer_iterm {inst io_type} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $io_type} {
      return $iterm
    }
  }
  utl::error FLW 912 "[$inst getName] has no $io_type pin."
}

proc brx_iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc brx_sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The register tree below a clock net, reached through buffers only, so
# that gated branches and inverted clocks are left out. Returns a dict from
# each net that drives leaf buffers to the register clock pins below them.
proc brx_leaf_parents {root} {
  set parents [dict create]
  set nets [list [list $root ""]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net parent
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[brx_is_buffer $inst]} {
        if {[string match clkbuf_sram_* [$inst getName]]} {
          continue
        }
        set output [[brx_buffer_iterm $inst OUTPUT] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output $net]
        }
      } elseif {$parent ne "" && [get_property [brx_sta_pin $iterm] is_register_clock]} {
        dict lappend parents $parent $iterm
      }
    }
  }
  return $parents
}

proc brx_sram_clock_attach {} {
  if {![info exists ::brx_sram_clocks]} {
    utl::error FLW 913 "SRAM clocks: brx_sram_clock_detach was not run before the tree."
  }
  set block [ord::get_db_block]
  set attached {}
  set index 0
  foreach entry $::brx_sram_clocks {
    lassign $entry inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
      utl::error FLW 914 "SRAM clocks: net $net_name of $inst_name/$pin_name is gone."
    }
    lassign [brx_iterm_xy $iterm] x y

    # the net one level above the leaves that passes nearest the pin
    set parents [brx_leaf_parents $root]
    set nearest ""
    dict for {parent sinks} $parents {
      foreach load [$parent getITerms] {
        # real leaf buffers only, not the tree builder's dummy loads
        if {![$load isInputSignal] || ![brx_is_buffer [$load getInst]]
            || [[brx_buffer_iterm [$load getInst] OUTPUT] getNet] eq "NULL"} {
          continue
        }
        lassign [brx_iterm_xy $load] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $parent
          set nearest_load $load
          set nearest_distance $distance
        }
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 915 "SRAM clocks: $net_name has no register tree below it for $inst_name/$pin_name."
    }

    # A leaf buffer of its own at the pin. The long wire is on its input,
    # where it sees one buffer pin rather than the macro's clock pin.
    set leaf [$nearest_load getInst]
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    if {$buffer eq "NULL" || $net eq "NULL"} {
      utl::error FLW 918 "SRAM clocks: clkbuf_sram_$index or clknet_sram_$index exists already."
    }
    $net setSigType CLOCK
    # a held clock net is released for this one connection
    set held [$nearest isDoNotTouch]
    $nearest setDoNotTouch 0
    [brx_buffer_iterm $buffer INPUT] connect $nearest
    $nearest setDoNotTouch $held
    [brx_buffer_iterm $buffer OUTPUT] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend attached [list $iterm [dict get $parents $nearest]]
    utl::info FLW 916 [format "SRAM clocks: %s/%s on %s, from %s (%.1f um away)." \
      $inst_name $pin_name [$buffer getName] [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
    incr index
  }

  detailed_placement
  estimate_parasitics -placement

  # arrival at each SRAM against the registers of the leaves beside it
  foreach entry $attached {
    lassign $entry iterm sinks
    set total 0.0
    foreach sink $sinks {
      set total [expr {$total + [get_property [brx_sta_pin $sink] arrival_max_rise]}]
    }
    set sram [get_property [brx_sta_pin $iterm] arrival_max_rise]
    set registers [expr {$total / [llength $sinks]}]
    utl::info FLW 917 [format "SRAM clocks: %s/%s arrives at %.1f ps, the registers of its branch at %.1f ps (%+.1f)." \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $sram $registers [expr {$sram - $registers}]]
  }
}
