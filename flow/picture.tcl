# Picture of the placed design: cells, SRAMs, the M8 and M9 straps and the pins
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Layers/M8" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -resolution 0.35 $::env(IMAGE)
