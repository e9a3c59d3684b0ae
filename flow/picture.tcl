foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Fill cells and the supply grid's upper layers hide the logic, so they are
# left out of the picture.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
save_image -width 2400 $::env(PICTURE_PNG)
save_image -width 640 $::env(PICTURE_SMALL)
