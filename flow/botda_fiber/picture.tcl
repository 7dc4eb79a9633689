# ------------------------------------------------------------------------------
# picture.tcl : layout picture of a saved stage
# ------------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply straps cover the whole partition, so they are left out to show
# the cells and SRAMs beneath. Display controls take effect only through
# save_image when no window is open.
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  $::env(IMAGE_FILE)
