# Clock study (not a check): the launch clock path to each pin of
# BRX_STUDY_PINS (register clock pins), stage by stage with the input pins,
# and the location of every cell on the way up to the clock mux.
# Set-up: scripts/study/clock_load.tcl.
source [file join [file dirname [file normalize [info script]]] clock_load.tcl]
foreach name $::env(BRX_STUDY_PINS) {
  puts "=== $name"
  set pin [get_pins $name]
  report_checks -from $pin -path_delay max -format full_clock_expanded -fields {cap slew fanout input_pins} -digits 1
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      break
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    lassign [$inst getLocation] x y
    puts [format "LOC %-45s %-26s %7.1f %7.1f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    if {[string match "*mux*" [$inst getName]]} {
      break
    }
    set net [get_nets -of_objects [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] 0]]
  }
}
