# ------------------------------------------------------------------------------
# picture.tcl : layout picture of a saved stage
# ------------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Instances/Physical/*" visible true
save_image -width 2400 $::env(IMAGE_FILE)
