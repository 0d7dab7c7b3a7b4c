# Routed picture of the whole block: macros, cells and the signal wiring on
# M2 to M4, with fill, taps, supply nets and blockages hidden, one pixel for
# 0.4 um.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/*" visible false
gui::set_display_controls "Misc/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer {M2 M3 M4} {
  gui::set_display_controls "Layers/$layer" visible true
}
save_image -area $area -resolution 0.4 $::env(BRX_IMAGE)
