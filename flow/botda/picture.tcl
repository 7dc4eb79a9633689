# ------------------------------------------------------------------------------
# picture.tcl : placement picture of the strip
# ------------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Supply wires and pins hidden, so the macros and the placed cells show
save_image -width 3200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE_FILE)
