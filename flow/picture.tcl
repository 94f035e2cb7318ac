# Needs ODB, PNG and RESOLUTION (um a pixel) in the environment, and a Qt platform (offscreen)
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  save_image -resolution $::env(RESOLUTION) [file normalize $::env(PNG)]
}

read_db $::env(ODB)
gui::show draw_picture false
