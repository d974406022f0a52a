# Layout picture of a stage's database

read_db $::env(IMAGE_ODB)
set image_commands {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(IMAGE_WIRES)]} {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  } else {
    # Floorplan view: cell outlines and placement density, with the clock
    # trunks from the pads and the first levels of each group's tree drawn
    # over them, and no shapes inside the macros.
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    foreach net [[ord::get_db_block] getNets] {
      if {[regexp {^(u_pad_.*_trunk_net_\d+|(clk|spi_sclk|spi_cs_n|spi_mosi)_core|u_core\.clk_g\d|groupdelay_net_.*|clkbuf_[01]_.*)$} [$net getName]]} {
        gui::highlight_net [$net getName] 1
      }
    }
  }
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
}
gui::show $image_commands false
