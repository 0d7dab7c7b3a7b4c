source $::env(BRX_FLOW)/scan_swap.tcl

# M7 reserve: the chip routes its buses over the block in vertical bands
# 4.0 um wide on a 12.0 um pitch, a third of the layer. The block's own M7
# wires and straps lie only between them.
set block [ord::get_db_block]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set width [ord::microns_to_dbu 4.0]
set pitch [ord::microns_to_dbu 12.0]
set bands 0
for {set x [expr {[$die xMin] + $width}]} {$x + $width <= [$die xMax]} {incr x $pitch} {
  odb::dbObstruction_create $block $m7 $x [$die yMin] [expr {$x + $width}] [$die yMax]
  incr bands
}
utl::info FLW 902 "M7 reserve: $bands bands."

source $::env(BRX_FLOW)/clock_cells.tcl
set_dont_touch [brx_clock_nets]
