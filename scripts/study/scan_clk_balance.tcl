# Clock study (not a check): what delay on scan_clk's own branches, ahead of
# the root cells of the ring_clk and lane trees, would do to scan_clk's
# spread in shift and to hold in shift. The database is not changed: each
# root cell's arc from its scan_clk input is given its own delay plus an
# added delay with set_assigned_delay, and the study prints scan_clk's range
# under each root cell and the worst hold in shift, before and after.
#   BRX_STUDY_ADD   pairs of root cell and added delay in ps
#   BRX_STUDY_GATES "port": scan_en held at 1 as in sign-off's shift mode,
#                   where the timer passes no edge through the lane clock
#                   gates; "pin" (default): in addition, each lane clock
#                   gate's test enable pin is held at 0 by its own case, so
#                   that the edge passes where the gate's enable is not
#                   constant, and scan_en stays at 1 everywhere else
# Set-up: scripts/study/clock_load.tcl with BRX_STUDY_MODE = shift.
set ::env(BRX_STUDY_MODE) shift
source [file join [file dirname [file normalize [info script]]] clock_load.tcl]
set block [ord::get_db_block]
set gates [expr {[info exists ::env(BRX_STUDY_GATES)] ? $::env(BRX_STUDY_GATES) : "pin"}]
if {$gates eq "pin"} {
  set se {}
  foreach inst [$block getInsts] {
    if {[string match ICGx* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm SE] getNet]
      if {$net ne "NULL" && [$net getSigType] ni {GROUND POWER}} {
        lappend se "[$inst getName]/SE"
      }
    }
  }
  puts "STUDY test enables held at 0: [llength $se]"
  foreach pin $se {
    set_case_analysis 0 [get_pins $pin]
  }
}

# root cells: the first cells after scan_clk's buffers, and the input pin
# on scan_clk's path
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
      set ref [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $ref]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      } else {
        dict set roots [$inst getName] [list [$iterm getMTerm] $ref]
      }
    }
  }
  set frontier $next
}

proc arrival {pin minmax transition} {
  set best ""
  set want [expr {$transition eq "rise" ? "^" : "v"}]
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator $transition $minmax]
    while {[$iterator has_next]} {
      set path [$iterator next]
      lassign [split [$path tag] " "] index scene tr clock edge
      if {$clock ne "scan_clk" || $edge ne $want} {
        continue
      }
      set a [expr {[$path arrival] * 1e12}]
      if {$best eq "" || ($minmax eq "max" ? $a > $best : $a < $best)} {
        set best $a
      }
    }
    $iterator finish
  }
  return $best
}

# sinks of scan_clk, each with the root cell above it
proc clock_input {inst} {
  set ref [[$inst getMaster] getName]
  foreach {pattern pin} {BUF* A INV* A HB* A ICGx* CLK} {
    if {[string match $pattern $ref]} {
      return [$inst findITerm $pin]
    }
  }
  return NULL
}
set sinks {}
set root_of [dict create]
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $pin is_register_clock] && ![get_property [get_lib_cells -of_objects $cell] is_memory]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set root none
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
  lappend sinks [list $pin $root]
}

proc ranges {label} {
  global sinks
  # the path iterators read the last timing update
  report_worst_slack -min
  set groups [dict create]
  set all {}
  set unmeasured 0
  foreach sink $sinks {
    lassign $sink pin root
    set a [arrival $pin max rise]
    if {$a eq ""} {
      incr unmeasured
      continue
    }
    dict lappend groups $root $a
    lappend all $a
  }
  set all [lsort -real $all]
  puts [format "STUDY %s scan_clk %d sinks, %.1f-%.1f ps, skew %.1f ps; %d sinks without a scan_clk arrival" \
    $label [llength $all] [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] $unmeasured]
  dict for {root arrivals} $groups {
    set arrivals [lsort -real $arrivals]
    puts [format "STUDY %s   via %-28s %5d sinks, %.1f-%.1f ps" $label $root [llength $arrivals] \
      [lindex $arrivals 0] [lindex $arrivals end]]
  }
  set worst ""
  foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set violators {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    lappend violators [list [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  }
  set violators [lsort -real -index 0 $violators]
  puts [format "STUDY %s hold in shift: worst %.1f ps, %d endpoints below zero" $label [expr {$worst * 1e12}] \
    [llength $violators]]
  foreach v [lrange $violators 0 9] {
    puts [format "STUDY %s   %8.1f ps  %s" $label {*}$v]
  }
}

puts "STUDY [llength $sinks] clock sinks, root cells: [dict keys $roots]"
ranges before
set add [expr {[info exists ::env(BRX_STUDY_ADD)] ? $::env(BRX_STUDY_ADD) : ""}]
if {[llength $add]} {
  foreach {root ps} $add {
    if {![dict exists $roots $root]} {
      error "$root is not a root cell of scan_clk"
    }
    lassign [dict get $roots $root] mterm ref
    set inst [$block findInst $root]
    set in [get_pins $root/[$mterm getName]]
    set out [get_pins $root/Y]
    foreach transition {rise fall} {
      foreach minmax {max min} {
        set d [expr {[arrival $out $minmax $transition] - [arrival $in $minmax $transition]}]
        # the derates apply on top of an assigned delay, so that the arc
        # reads its own delay plus the added one once derated
        set derate [expr {$minmax eq "max" ? 1.05 : 0.95}]
        set_assigned_delay -cell -$transition -$minmax -from $in -to $out \
          [expr {($d + $ps) / $derate}]
      }
    }
    puts [format "STUDY add %.1f ps on %s (%s) from %s" $ps $root $ref [$mterm getName]]
  }
  ranges after
}
