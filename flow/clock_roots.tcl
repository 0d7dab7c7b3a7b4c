# Clock roots at their pins. The tree builder otherwise moves the mux output
# stages and the test clock muxes to the centre of their sinks, which put a
# long unbuffered wire behind each glitch-free gate (about 290 ps at SS on
# the lane clocks). Each root group is placed beside the pin of its clock
# and held there. No buffer may be added after a root here: the tree
# builder skips a net that already has a buffer of its list (CTS-0105).

proc brx_pin_point {port inward} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set step [ord::microns_to_dbu $inward]
  set distances [list [expr {$x - [$core xMin]}] [expr {[$core xMax] - $x}] \
    [expr {$y - [$core yMin]}] [expr {[$core yMax] - $y}]]
  set side [lsearch $distances [tcl::mathfunc::min {*}$distances]]
  switch $side {
    0 { set x [expr {[$core xMin] + $step}] }
    1 { set x [expr {[$core xMax] - $step}] }
    2 { set y [expr {[$core yMin] + $step}] }
    3 { set y [expr {[$core yMax] - $step}] }
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc brx_place_group {pattern point} {
  set block [ord::get_db_block]
  lassign $point x y
  set moved {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
      lappend moved $inst
    }
  }
  if {![llength $moved]} {
    utl::error FLW 940 "Clock roots: no cell matches $pattern."
  }
  utl::info FLW 941 [format "Clock roots: %d cells of %s at (%.1f, %.1f)." [llength $moved] $pattern $x $y]
  return $moved
}

# pair A west of pair B, both at the line clock pins
set line_point [brx_pin_point pcs10_clk 1.5]
lassign $line_point line_x line_y
set roots [list \
  u_mux_a.* [list [expr {$line_x - 6.0}] $line_y] \
  u_mux_b.* [list [expr {$line_x + 6.0}] $line_y] \
  u_core_clk_mux.* [brx_pin_point core_clk 1.5] \
  u_ring_clk_mux.* [brx_pin_point ring_clk 1.5]]

set held {}
foreach {pattern point} $roots {
  lappend held {*}[brx_place_group $pattern $point]
}

detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}
