foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# PICTURE
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible [info exists ::env(IMAGE_NETS)]
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Pin Markers" visible true
gui::fit
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
