set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set kit [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "clock_report: $name is not set"
    exit 2
  }
  return $default
}

# inputs, from the environment
set odb [setting BRX_CLOCK_ODB]
# extracted SPEF, or "placement" for an estimate that is no sign-off figure
set parasitics [setting BRX_CLOCK_SPEF]
set corners [setting BRX_CLOCK_CORNERS "SS FF"]
set modes [setting BRX_CLOCK_MODES "func_10g func_1g shift"]

# limits in ps, which BRX_CLOCK_LIMITS can only tighten
set limits [dict create skew 80 core_clk 350 lane_clk 420]
set tighter [expr {[info exists ::env(BRX_CLOCK_LIMITS)] ? $::env(BRX_CLOCK_LIMITS) : ""}]
if {[llength $tighter] % 2} {
  puts "clock_report: BRX_CLOCK_LIMITS must be pairs of name and limit"
  exit 2
}
dict for {key value} $tighter {
  if {![dict exists $limits $key] || ![string is double -strict $value] || $value > [dict get $limits $key]} {
    puts "clock_report: BRX_CLOCK_LIMITS can only lower skew, core_clk or lane_clk ($key $value)"
    exit 2
  }
  dict set limits $key $value
}

set header [format "%-9s %-6s %-11s %6s %6s %8s %8s %8s %6s %9s %6s  %-15s %s" \
  mode corner domain sinks macros min_ps max_ps skew_ps limit insertion limit macros_ps result]

# A session holds one corner and one mode's constraints, so with more than
# one of either this script runs itself once for each pair and collects the
# rows.
if {[llength $corners] > 1 || [llength $modes] > 1} {
  if {$parasitics eq "placement"} {
    puts "parasitics: estimated from placement, not extracted"
  } else {
    puts "parasitics: $parasitics"
  }
  puts "limits (ps): skew [dict get $limits skew], insertion [dict get $limits core_clk] on core_clk\
    and [dict get $limits lane_clk] from the pin through each mux"
  puts $header
  set failed 0
  set log_dir [setting BRX_CLOCK_LOGS [file rootname $odb].clock_report]
  file mkdir $log_dir
  foreach corner $corners {
    foreach mode $modes {
      set ::env(BRX_CLOCK_CORNERS) $corner
      set ::env(BRX_CLOCK_MODES) $mode
      set log $log_dir/$mode.$corner.log
      if {[catch {exec [info nameofexecutable] -no_init -exit -threads [ord::thread_count] $script >& $log}]} {
        set failed 1
      }
      set channel [open $log]
      set lines [split [read $channel] \n]
      close $channel
      set rows [lsearch -all -inline -glob $lines "row *"]
      foreach row $rows {
        puts [string range $row 4 end]
        if {[string match "*FAIL*" $row]} {
          set failed 1
        }
      }
      foreach note [lsearch -all -inline -glob $lines "note *"] {
        puts "  [string range $note 5 end]"
      }
      if {![llength $rows] || [lsearch -exact $lines "clock_report: done"] < 0} {
        puts [format "%-9s %-6s session did not finish (%s), see %s" $mode $corner \
          [lindex [lsearch -all -inline -glob $lines "clock_report: *"] end] $log]
        set failed 1
      }
    }
  }
  puts "clock_report: [expr {$failed ? "FAIL" : "PASS"}]"
  exit $failed
}

# one corner and one mode
set corner $corners
set mode $modes
if {$corner ni {SS FF}} {
  puts "clock_report: corner $corner is neither SS nor FF"
  exit 2
}
if {$mode ni {func_10g func_1g shift}} {
  puts "clock_report: mode $mode is neither func_10g, func_1g nor shift"
  exit 2
}
set sdc $root/constraints/brx_$mode.sdc
foreach file [list $odb $sdc] {
  if {![file readable $file]} {
    puts "clock_report: $file cannot be read"
    exit 2
  }
}

read_db $odb
# the platform's cell libraries of the corner
set libraries [glob -nocomplain \
  $kit/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_${corner}_nldm_211120.lib.gz \
  $kit/lib/NLDM/asap7sc7p5t_INVBUF_{L,R,SL}VT_${corner}_nldm_220122.lib.gz \
  $kit/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_${corner}_nldm_220123.lib]
if {[llength $libraries] != 15} {
  puts "clock_report: expected 15 cell libraries at $corner, found [llength $libraries]"
  exit 2
}
# The SRAM views are typical only and serve at both corners.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  lappend libraries $kit/lib/NLDM/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

# parasitics and constraints
if {$parasitics eq "placement"} {
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
} elseif {[file readable $parasitics]} {
  read_spef $parasitics
} else {
  puts "clock_report: $parasitics cannot be read"
  exit 2
}
set ::clock_tree_built 1
read_sdc $sdc

# In shift every register is clocked by scan_clk, and the constraints hold
# scan_en at 1, which opens every lane clock gate through its test enable.
# The timer passes no rising edge through a clock gate whose test enable is
# held at 1 by case analysis, so the registers behind the lane gates would
# have no scan_clk arrival. The report therefore lifts the case on scan_en.
# That changes no clock path only if scan_en reaches nothing but the scan
# enables of the registers and the test enables of the clock gates, through
# buffers: any other cell that it reaches fails the report.
# BRX_CLOCK_SCAN_EN_CELLS lists the allowed cells (patterns of Liberty cell
# names); it exists so that the check can be seen to fail on a bad list.
if {$mode eq "shift"} {
  set allowed [setting BRX_CLOCK_SCAN_EN_CELLS "SDFH* ICGx* BUF* INV* HB*"]
  # every cell that scan_en reaches, through buffers, inverters and delay
  # cells
  set reached [dict create]
  set bterm [[ord::get_db_block] findBTerm scan_en]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "row [format "%-9s %-6s %-11s %s" $mode $corner scan_en "no such port or net  FAIL scan_en"]"
    puts "clock_report: done"
    exit 1
  }
  set nets [get_nets [[$bterm getNet] getName]]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set ref [get_property $cell ref_name]
        dict incr reached $ref
        if {[string match BUF* $ref] || [string match INV* $ref] || [string match HB* $ref]} {
          foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            lappend next [get_nets -quiet -of_objects $output]
          }
        }
      }
    }
    set nets $next
  }
  set others {}
  dict for {ref count} $reached {
    set ok 0
    foreach pattern $allowed {
      if {[string match $pattern $ref]} {
        set ok 1
      }
    }
    if {!$ok} {
      lappend others "$ref ($count)"
    }
  }
  set counts {}
  foreach kind {SDFH* ICGx* BUF* INV* HB*} {
    set total 0
    dict for {ref count} $reached {
      if {[string match $kind $ref]} {
        incr total $count
      }
    }
    lappend counts "$kind $total"
  }
  if {![dict size $reached]} {
    puts "row [format "%-9s %-6s %-11s %s" $mode $corner scan_en "reaches no cell  FAIL scan_en"]"
    puts "clock_report: done"
    exit 1
  }
  if {[llength $others]} {
    puts "row [format "%-9s %-6s %-11s %s" $mode $corner scan_en \
      "reaches cells outside the allowed list: [lrange $others 0 4]  FAIL scan_en"]"
    puts "clock_report: done"
    exit 1
  }
  puts "note [format "%-11s reaches %s; case lifted" scan_en [join $counts ", "]]"
  unset_case_analysis [get_ports scan_en]
}
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
}

# clock nets without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [$pin net] ne "NULL" && [sta::is_clock $pin]} {
    lappend unannotated $name
  }
}

# Sinks are the clock pins of registers and macros. A sink's latency is
# the latest rising arrival of a clock's rising edge, from that clock's
# source pin (a lane clock's latency counts from pcs10_clk or pcs1_clk).
proc clock_arrivals {pin} {
  set arrivals [dict create]
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      lassign [split [$path tag] " "] index scene transition clock edge
      if {$edge ne "^"} {
        continue
      }
      set arrival [expr {[$path arrival] * 1e12}]
      if {![dict exists $arrivals $clock] || $arrival > [dict get $arrivals $clock]} {
        dict set arrivals $clock $arrival
      }
    }
    $iterator finish
  }
  return $arrivals
}

set memories [dict create]
set domains [dict create]
foreach clock [all_clocks] {
  dict set domains [get_name $clock] {}
}
set unclocked {}
set unmeasured {}
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![dict exists $memories $cell]} {
    dict set memories $cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]
  }
  set memory [dict get $memories $cell]
  if {!$memory && ![get_property $pin is_register_clock]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set arrivals [clock_arrivals $pin]
  foreach clock $clocks {
    set name [get_name $clock]
    if {![dict exists $arrivals $name]} {
      lappend unmeasured "[get_full_name $pin] ($name)"
      continue
    }
    dict lappend domains $name [list [dict get $arrivals $name] $memory [get_full_name $pin] \
      [sta::sta_to_db_pin $pin]]
  }
}

# one row for each domain
puts $header
set failed 0
set required_domains [expr {$mode eq "shift" ? {scan_clk} : {core_clk lane_clk_a lane_clk_b}}]
foreach required $required_domains {
  if {![dict exists $domains $required]} {
    puts "row [format "%-9s %-6s %-11s %s" $mode $corner $required "clock not defined  FAIL"]"
    set failed 1
  }
}
dict for {name sinks} $domains {
  set count [llength $sinks]
  set insertion_limit ""
  if {$name eq "core_clk"} {
    set insertion_limit [dict get $limits core_clk]
  } elseif {[string match lane_clk_? $name]} {
    set insertion_limit [dict get $limits lane_clk]
  }
  if {!$count} {
    puts "row [format "%-9s %-6s %-11s %6d %s" $mode $corner $name 0 "no sinks found  FAIL"]"
    set failed 1
    continue
  }
  set sinks [lsort -real -index 0 $sinks]
  set macro_arrivals {}
  set register_arrivals {}
  foreach sink $sinks {
    lassign $sink arrival memory
    if {$memory} {
      lappend macro_arrivals $arrival
    } else {
      lappend register_arrivals $arrival
    }
  }
  set earliest [lindex $sinks 0 0]
  set latest [lindex $sinks end 0]
  set skew [expr {$latest - $earliest}]
  set result PASS
  if {$skew > [dict get $limits skew]} {
    set result "FAIL skew"
  }
  if {$insertion_limit ne "" && $latest > $insertion_limit} {
    set result [expr {$result eq "PASS" ? "FAIL insertion" : "$result, insertion"}]
  }
  if {$result ne "PASS"} {
    set failed 1
  }
  set macro_range -
  if {[llength $macro_arrivals]} {
    set macro_arrivals [lsort -real $macro_arrivals]
    set macro_range [format "%.1f-%.1f" [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
  }
  puts "row [format "%-9s %-6s %-11s %6d %6d %8.1f %8.1f %8.1f %6s %9.1f %6s  %-15s %s" \
    $mode $corner $name $count [llength $macro_arrivals] $earliest $latest $skew \
    [dict get $limits skew] $latest [expr {$insertion_limit eq "" ? "-" : $insertion_limit}] \
    $macro_range $result]"
  set register_range none
  if {[llength $register_arrivals]} {
    set register_range [format "%.1f-%.1f" [lindex $register_arrivals 0] [lindex $register_arrivals end]]
  }
  puts "note [format "%-11s registers %s ps, earliest sink %s, latest %s" $name $register_range \
    [lindex $sinks 0 2] [lindex $sinks end 2]]"
}

# In shift, scan_clk reaches the sinks through the root of each functional
# tree (the test clock muxes of core_clk and ring_clk and the output stages
# of the glitch-free muxes), so its spread is mostly the spread between those
# trees. A note for each root cell gives its sinks' range: the root cells are
# the first cells after scan_clk's buffers, and each sink is traced back
# through buffers, inverters, delay cells and clock gates to one of them.
proc clock_input {inst} {
  set ref [[$inst getMaster] getName]
  foreach {pattern pin} {BUF* A INV* A HB* A ICGx* CLK} {
    if {[string match $pattern $ref]} {
      return [$inst findITerm $pin]
    }
  }
  return NULL
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
if {$mode eq "shift" && [dict exists $domains scan_clk]} {
  set block [ord::get_db_block]
  set roots [dict create]
  set bterm [$block findBTerm scan_clk]
  set frontier [expr {$bterm eq "NULL" ? {} : [list [$bterm getNet]]}]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set ref [[$inst getMaster] getName]
        if {[string match BUF* $ref] || [string match INV* $ref] || [string match HB* $ref]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          dict set roots [$inst getName] $ref
        }
      }
    }
    set frontier $next
  }
  set root_of [dict create]
  set groups [dict create]
  foreach sink [dict get $domains scan_clk] {
    lassign $sink arrival memory name iterm
    set root "not traced"
    set visited {}
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[dict exists $root_of [$net getName]]} {
        set root [dict get $root_of [$net getName]]
        break
      }
      lappend visited [$net getName]
      set driver [driver_inst $net]
      if {$driver eq "NULL"} {
        break
      }
      if {[dict exists $roots [$driver getName]]} {
        set root [$driver getName]
        break
      }
      set iterm [clock_input $driver]
      if {$iterm eq "NULL"} {
        set root "not traced, at [[$driver getMaster] getName]"
      }
    }
    foreach net $visited {
      dict set root_of $net $root
    }
    dict lappend groups $root $arrival
  }
  dict for {root arrivals} $groups {
    set arrivals [lsort -real $arrivals]
    set ref [expr {[dict exists $roots $root] ? " ([dict get $roots $root])" : ""}]
    puts "note [format "scan_clk    via %s%s: %d sinks, %.1f-%.1f ps" $root $ref [llength $arrivals] \
      [lindex $arrivals 0] [lindex $arrivals end]]"
  }
  dict for {root arrivals} $groups {
    if {[string match "not traced*" $root]} {
      puts "row [format "%-9s %-6s %-11s %6d %s" $mode $corner scan_clk [llength $arrivals] \
        "sinks $root  FAIL"]"
      set failed 1
    }
  }
}

# sinks that could not be measured
foreach {label pins} [list "no clock" $unclocked "no rising edge" $unmeasured \
  "clock net without parasitics" $unannotated] {
  if {[llength $pins]} {
    puts "row [format "%-9s %-6s %-11s %6d %s" $mode $corner - [llength $pins] \
      "$label, e.g. [lrange $pins 0 2]  FAIL"]"
    set failed 1
  }
}

puts "clock_report: done"
exit $failed
