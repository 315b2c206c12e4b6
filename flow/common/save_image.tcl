# Layout picture

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells, pins and the grid, without routing tracks
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pin Markers" visible true
gui::set_display_controls "Misc/Regions" visible true
save_image -width 1200 $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
