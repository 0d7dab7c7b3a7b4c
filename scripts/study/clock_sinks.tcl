# Clock study (not a check): the latest rising arrival (ps) of a rising clock
# edge at every clock pin, its clock, the cell that drives the pin's net and
# the cell's origin (um), one line a pin, written to BRX_STUDY_OUT.
# Set-up: scripts/study/clock_load.tcl.
source [file join [file dirname [file normalize [info script]]] clock_load.tcl]
set out [open $::env(BRX_STUDY_OUT) w]
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  set best -1
  set best_clock -
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      lassign [split [$path tag] " "] index scene transition clock edge
      if {$edge ne "^"} {
        continue
      }
      set arrival [expr {[$path arrival] * 1e12}]
      if {$arrival > $best} {
        set best $arrival
        set best_clock $clock
      }
    }
    $iterator finish
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set driver_name [expr {$driver eq "" ? "-" : [get_full_name [get_cells -of_objects $driver]]}]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  puts $out [format "%s %s %.1f %s %.1f %.1f" [get_full_name $pin] $best_clock $best $driver_name \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $out
