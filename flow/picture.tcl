# Picture of a layout from its DEF: cells, macros, pins, and the clock nets
# where PICTURE_CLOCKS is set
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set clocks [expr { [info exists ::env(PICTURE_CLOCKS)] ? "true" : "false" }]
save_image -width [expr { [info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000 }] \
  -display_option {Nets/Signal false} \
  -display_option [list Nets/Clock $clocks] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
