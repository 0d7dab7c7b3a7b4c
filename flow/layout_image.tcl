# Placement picture of the whole block: macros, cells, pins and the supply
# straps on M5 to M7, one pixel for 0.2 um.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "*" visible true
gui::set_display_controls "Layers/*" visible false
foreach layer {M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
save_image -area $area -resolution 0.2 $::env(BRX_IMAGE)
