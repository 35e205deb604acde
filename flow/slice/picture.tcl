# Slice layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# draw cells, macros and wires, without fill
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Nets/*" visible true
save_image -resolution 1.0 $::env(PICTURE_OUT)
puts "wrote $::env(PICTURE_OUT)"
