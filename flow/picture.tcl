foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Fill cells and the supply nets hide the logic, so they are left out of the
# picture, and the bond pads are drawn. The TopMetal layers hold only the supply grid and the pads' own
# metal. Display controls take effect here only through save_image.
set hidden {}
foreach control {Instances/Physical/* Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2 Layers/TopVia1 Layers/TopVia2} {
  lappend hidden -display_option [list $control false]
}
lappend hidden -display_option [list Instances/Physical/Cover true]
save_image -width 2400 {*}$hidden $::env(PICTURE_PNG)
save_image -width 640 {*}$hidden $::env(PICTURE_SMALL)
