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

    # Pair clock gates and the egress divider, marked and labelled
    gui::set_display_controls "Misc/Labels" visible true
    select -type Inst -name {u_core\.u_sorter\.u_gate_(dir|out)_(north|south)\..*} -highlight 3
    select -type Inst -name {u_core\.u_clock_hub\.(div2_q.*|u_mux_div2\..*|div2_mux_buffer)} -highlight 5
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach {pattern text} {u_core.u_sorter.u_gate_dir_* "pair gates" u_core.u_clock_hub.div2_q* "egress divider"} {
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
          lassign [$inst getLocation] x y
          add_label -position [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -anchor "left center" \
            -color white -size 16 "<- $text"
          break
        }
      }
    }
  }
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
}
gui::show $image_commands false
