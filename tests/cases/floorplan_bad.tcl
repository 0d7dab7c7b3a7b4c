# Bad input for scripts/check_floorplan.tcl: the placed database with one
# macro turned to R180, pb_credit moved to the south edge and one band of
# the M7 reserve removed. The check must report all three.
set block [ord::get_db_block]

set macro [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}}] u_store0*] 0]
set inst [$block findInst $macro]
$inst setPlacementStatus PLACED
$inst setOrient R180
$inst setPlacementStatus FIRM

set bpin [lindex [[$block findBTerm pb_credit] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {[[$block getDieArea] xMin] + [ord::microns_to_dbu 150.0]}]
odb::dbBox_create $bpin $layer $x 0 [expr {$x + 24}] 400

foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    break
  }
}

write_db build/flow/floorplan_bad.odb
