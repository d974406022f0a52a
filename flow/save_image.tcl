# Layout picture of a stage's database

read_db $::env(IMAGE_ODB)
set image_commands {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(IMAGE_WIRES)]} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  } else {
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
}
gui::show $image_commands false
