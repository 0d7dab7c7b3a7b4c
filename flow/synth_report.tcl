# Cell count of the synthesized netlist by unit and by threshold voltage.
# Registers and kept cells carry their unit in their name. Other cells are
# counted with the unit of the cells that they drive, so a cone of logic
# belongs to the unit whose registers it feeds.
#
#   tclsh flow/synth_report.tcl NETLIST
set netlist [lindex $argv 0]
set output_pins {Y QN Q GCLK SN CON H L rd_out rdata_out}

# cells and their connections, one statement at a time
set cells {}
set loads {}
set file [open $netlist]
set statement ""
while {[gets $file line] >= 0} {
  if {[string match "(\\**" [string trim $line]]} {
    continue
  }
  append statement " " [string trim $line]
  if {![string match *\; $line]} {
    continue
  }
  if {[regexp {^\s*(\S+_ASAP7_75t_\S+|fake\S+)\s+\\?(\S+)\s*\((.*)\);$} $statement -> master name body]} {
    dict set cells $name master $master
    dict set cells $name outputs {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      set net [string trim $net]
      if {$net eq ""} {
        continue
      }
      if {[lsearch -exact $output_pins $pin] >= 0} {
        dict lappend cells $name outputs $net
      } else {
        dict lappend loads $net $name
      }
    }
  }
  set statement ""
}
close $file

# units from names, then from the loads
set unit {}
dict for {name info} $cells {
  if {[regexp {^(u_[A-Za-z_]+[0-9]*|g_[A-Za-z_]+\[[0-9]+\])\.} $name -> prefix]} {
    dict set unit $name $prefix
  }
}
set changed 1
while {$changed} {
  set changed 0
  dict for {name info} $cells {
    if {[dict exists $unit $name]} {
      continue
    }
    foreach net [dict get $info outputs] {
      if {![dict exists $loads $net]} {
        continue
      }
      foreach load [dict get $loads $net] {
        if {[dict exists $unit $load]} {
          dict set unit $name [dict get $unit $load]
          set changed 1
          break
        }
      }
      if {[dict exists $unit $name]} {
        break
      }
    }
  }
}

# counts
set total 0
set by_unit {}
set by_vt {}
set area_cells 0
dict for {name info} $cells {
  set master [dict get $info master]
  if {[string match fake* $master]} {
    continue
  }
  incr total
  set group [expr {[dict exists $unit $name] ? [dict get $unit $name] : "top level"}]
  regsub {[0-9]+$|\[[0-9]+\]$} $group {} group
  dict incr by_unit $group
  regexp {_ASAP7_75t_(\w+)$} $master -> vt
  dict incr by_vt $vt
}

puts "cells (macros excluded): $total"
puts ""
puts [format "%-16s %8s %7s" unit cells share]
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
  puts [format "%-16s %8d %6.1f%%" $group $count [expr {100.0 * $count / $total}]]
}
puts ""
puts [format "%-16s %8s %7s" Vt cells share]
foreach {vt count} [lsort -stride 2 -index 1 -integer -decreasing $by_vt] {
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  puts [format "%-16s %8d %6.1f%%" $name $count [expr {100.0 * $count / $total}]]
}
