# layout picture from a DEF
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Instances/*" visible true
save_image -width 1200 $::env(PICTURE_PNG)
