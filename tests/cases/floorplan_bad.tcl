# Bad input for scripts/check_floorplan.tcl: the placed database with one
# macro turned to R180, pb_credit moved to the south edge and one band of
# the M7 reserve removed, and once the chains are stitched, one lane
# register's scan input taken from a core_clk register. The check must report
# every one.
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

set lane ""
set core ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [[$inst findITerm SI] getNet]
  if {$lane eq "" && $scan_input ne "NULL" && [string match u_lane0.* [$inst getName]]} {
    set lane $inst
  }
  if {$core eq "" && [string match u_mpcp0.* [$inst getName]]} {
    set core $inst
  }
}
if {$lane ne "" && $core ne ""} {
  [$lane findITerm SI] disconnect
  [$lane findITerm SI] connect [[$core findITerm QN] getNet]
}

write_db $::env(BRX_BAD_ODB)
