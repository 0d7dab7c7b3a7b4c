# Leaf parent nets that cross a macro. The tree builder places the buffers
# one level above the leaves without regard to the SRAMs, so one such net
# can feed leaf buffers in two or three channels between SRAM columns. The
# global router then takes its wire around the end of the SRAM column on
# M4 rather than over it, and the whole net's charge passes through that
# detour: on the repaired RTL one net of 17 loads, 75 fF in the placement
# estimate, had 117 to 125 fF and up to 363 ps of wire delay after global
# routing in two tree-stage attempts, where the next worst clock net had
# 99 ps (runs/r019, runs/r020).
#
# Each load of a leaf parent net belongs to the channel between the SRAMs
# to its left and right at its height. Where two or more loads lie in a
# channel other than the driver's, at least BRX_SPLIT_DISTANCE um from it,
# they get a buffer of their own (the leaf buffers' cell) at their centre,
# driven from the net, so that only one buffer pin sits behind the long
# wire. Uses the procedures of sram_clock.tcl.

proc brx_macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# the channel at (x, y): the right edge of the nearest macro to the left and
# the left edge of the nearest macro to the right, at that height
proc brx_channel {boxes x y} {
  set left -1
  set right -1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y < $y0 || $y > $y1} {
      continue
    }
    if {$x1 <= $x && ($left < 0 || $x1 > $left)} {
      set left $x1
    }
    if {$x0 >= $x && ($right < 0 || $x0 < $right)} {
      set right $x0
    }
  }
  return [format "%.1f:%.1f" [ord::dbu_to_microns $left] [ord::dbu_to_microns $right]]
}

proc brx_clock_split {roots distance_um} {
  set block [ord::get_db_block]
  set boxes [brx_macro_boxes]
  set distance [ord::microns_to_dbu $distance_um]
  set index 0
  foreach root_name $roots {
    set root [$block findNet $root_name]
    if {$root eq "NULL"} {
      utl::error FLW 919 "Clock split: no net $root_name."
    }
    dict for {parent sinks} [brx_leaf_parents $root] {
      set driver ""
      set loads {}
      foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal] && [brx_is_buffer [$iterm getInst]]
                  && [[brx_buffer_iterm [$iterm getInst] OUTPUT] getNet] ne "NULL"} {
          lappend loads $iterm
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [brx_iterm_xy $driver] dx dy
      set home [brx_channel $boxes $dx $dy]
      set groups [dict create]
      foreach load $loads {
        lassign [brx_iterm_xy $load] x y
        set channel [brx_channel $boxes $x $y]
        if {$channel ne $home} {
          dict lappend groups $channel $load
        }
      }
      dict for {channel members} $groups {
        if {[llength $members] < 2} {
          continue
        }
        set sx 0
        set sy 0
        foreach load $members {
          lassign [brx_iterm_xy $load] x y
          incr sx $x
          incr sy $y
        }
        set cx [expr {$sx / [llength $members]}]
        set cy [expr {$sy / [llength $members]}]
        if {abs($cx - $dx) + abs($cy - $dy) < $distance} {
          continue
        }
        set master [[[lindex $members 0] getInst] getMaster]
        set buffer [odb::dbInst_create $block $master clkbuf_split_$index]
        set net [odb::dbNet_create $block clknet_split_$index]
        if {$buffer eq "NULL" || $net eq "NULL"} {
          utl::error FLW 922 "Clock split: clkbuf_split_$index or clknet_split_$index exists already."
        }
        $net setSigType CLOCK
        set held [$parent isDoNotTouch]
        $parent setDoNotTouch 0
        foreach load $members {
          $load disconnect
          $load connect $net
        }
        [brx_buffer_iterm $buffer INPUT] connect $parent
        $parent setDoNotTouch $held
        [brx_buffer_iterm $buffer OUTPUT] connect $net
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        $net setDoNotTouch 1
        utl::info FLW 923 [format "Clock split: %d loads of %s in channel %s on %s at (%.1f, %.1f), %.1f um from its driver." \
          [llength $members] [$parent getName] $channel [$buffer getName] \
          [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] \
          [ord::dbu_to_microns [expr {abs($cx - $dx) + abs($cy - $dy)}]]]
        incr index
      }
    }
  }
  utl::info FLW 924 "Clock split: $index buffers."
  return $index
}
