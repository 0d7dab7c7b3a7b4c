# Macro placement. The SRAMs stand in six columns along the north edge,
# three on each side of the central channel, where the egress and the
# allocator interface sit. Each column holds two macro stacks whose pin edges
# face a logic channel between them: the left stack is mirrored (MY) and
# the right one keeps the kit orientation (R0), so every pin edge (left, M4)
# faces logic and the backs of neighbouring columns abut.
#
#   west corner:  queue-state tables of ports 0 and 1
#   port column:  store bank 0 over the LLID table | store bank 1 over the
#                 grant schedule and the line FIFO
#   east corner:  queue-state tables of ports 2 and 3
set channel_min 10.0
set central_min 40.0
set stack_gap 2.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# find the macros by their kit view and their port
set roles {
  fakeram_256x128   {qstate {^u_mpcp([0-3])\.}}
  fakeram_256x64    {store  {^u_store([0-3])\..*u_bank([01])\.}}
  fakeram7_256x32   {llid   {^u_mpcp([0-3])\.}}
  fakeram7_128x64   {grant  {^u_checker([0-3])\.}}
  fakeregfile_64x64 {fifo   {^u_fifo([0-3])\.}}
}
array set macro {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $roles $master]} {
    continue
  }
  lassign [dict get $roles $master] role pattern
  if {![regexp $pattern [$inst getName] -> port bank]} {
    error "macro [$inst getName] ($master) belongs to no port"
  }
  set key [expr {$role eq "store" ? "store$port.$bank" : "$role$port"}]
  if {[info exists macro($key)]} {
    error "two macros found for $key"
  }
  set macro($key) $inst
}
if {[array size macro] != 24} {
  error "expected 24 macros, found [array size macro]"
}

# Place one macro with its pin edge at pin_x. A mirrored macro has its pins
# on the right, so it extends to the left of pin_x.
# place_macro puts the pins on the M4 tracks, which can lift a macro up to
# one track above the row it was meant for. One that then leaves the core
# goes down by a track.
proc place_at_pin_edge {inst pin_x y orient} {
  set x [expr {$orient eq "MY" ? $pin_x - [macro_width $inst] : $pin_x}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set core_top [[ord::get_db_block] getCoreArea]
  if {[[$inst getBBox] yMax] > [$core_top yMax]} {
    lassign [$inst getLocation] x_dbu y_dbu
    $inst setPlacementStatus PLACED
    $inst setLocation $x_dbu [expr {$y_dbu - [ord::microns_to_dbu 0.048]}]
  }
  $inst setPlacementStatus FIRM
}

# Column widths and the central channel. The width left after the macros
# and the minimum channels goes half to the six pin channels and half to
# the central channel, where the four lanes converge on the egress.
set wide [macro_width $macro(store0.0)]
set spare [expr {$core_right - $core_left - 12 * $wide - 6 * $channel_min - $central_min}]
if {$spare < 0} {
  error [format "the core is %.1f um too narrow for the macro columns" [expr {-$spare}]]
}
set channel [expr {$channel_min + $spare / 12}]
set column [expr {2 * $wide + $channel}]
set central [expr {$core_right - $core_left - 6 * $column}]
utl::info FLW 903 [format "Macro columns %.2f um, central channel %.2f um." $column $central]

# left edge of each column, west to east
set west_edges [list $core_left [expr {$core_left + $column}] [expr {$core_left + 2 * $column}]]
set east_edges [list [expr {$core_right - 3 * $column}] [expr {$core_right - 2 * $column}] \
  [expr {$core_right - $column}]]

# queue-state tables face each other at the north corners
foreach {left_port right_port x} [list 0 1 [lindex $west_edges 0] 2 3 [lindex $east_edges 2]] {
  set pin_left [expr {$x + $wide}]
  set pin_right [expr {$pin_left + $channel}]
  set y [expr {$core_top - [macro_height $macro(qstate$left_port)]}]
  place_at_pin_edge $macro(qstate$left_port) $pin_left $y MY
  place_at_pin_edge $macro(qstate$right_port) $pin_right $y R0
}

# port columns: store banks in the north row, the port's other macros below
foreach port {0 1 2 3} x [list [lindex $west_edges 1] [lindex $west_edges 2] \
  [lindex $east_edges 0] [lindex $east_edges 1]] {
  set pin_left [expr {$x + $wide}]
  set pin_right [expr {$pin_left + $channel}]

  set bank_y [expr {$core_top - [macro_height $macro(store$port.0)]}]
  place_at_pin_edge $macro(store$port.0) $pin_left $bank_y MY
  place_at_pin_edge $macro(store$port.1) $pin_right $bank_y R0

  set llid_y [expr {$bank_y - $stack_gap - [macro_height $macro(llid$port)]}]
  place_at_pin_edge $macro(llid$port) $pin_left $llid_y MY

  set grant_y [expr {$bank_y - $stack_gap - [macro_height $macro(grant$port)]}]
  place_at_pin_edge $macro(grant$port) $pin_right $grant_y R0

  set fifo_y [expr {$grant_y - $stack_gap - [macro_height $macro(fifo$port)]}]
  place_at_pin_edge $macro(fifo$port) $pin_right $fifo_y R0
}
