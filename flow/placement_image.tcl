# Picture of the placed block: macros, cells and pins, without the power grid

read_db $::env(IMAGE_DB)

proc draw {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1600 $::env(IMAGE_FILE)
}

gui::show draw false
