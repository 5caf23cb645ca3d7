# The hand-off LEF of one level against its routed DEF: the same outline,
# and every port a pin with the same direction, layers and shapes, counted
# from the die's lower left corner. CHECK_LEFS are the kit's views and any
# block inside the level, CHECK_VIEW_LEF the LEF under test. Exits 1 on any
# difference.
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_lef $::env(CHECK_VIEW_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set design [$block getName]
set master [[ord::get_db] findMaster $design]
if { $master eq "NULL" } {
  puts "FAIL $::env(CHECK_VIEW_LEF) has no macro $design"
  exit 1
}
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]

# layer and rectangle of each shape, sorted, in database units
proc shapes { boxes dx dy } {
  set result {}
  foreach box $boxes {
    lappend result [list [[$box getTechLayer] getName] \
      [expr { [$box xMin] - $dx }] [expr { [$box yMin] - $dy }] \
      [expr { [$box xMax] - $dx }] [expr { [$box yMax] - $dy }]]
  }
  return [lsort $result]
}

set layout [dict create]
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  dict set layout [$bterm getName] [list [$bterm getIoType] [shapes $boxes $die_x $die_y]]
}
set view [dict create]
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  dict set view [$mterm getName] [list [$mterm getIoType] [shapes $boxes 0 0]]
}

set failed 0
proc fail { text } {
  incr ::failed
  if { $::failed <= 20 } {
    puts "FAIL $text"
  }
}

puts "$design: [dict size $layout] ports in $::env(CHECK_DEF), [dict size $view] pins in $::env(CHECK_VIEW_LEF)"

set width [expr { [$die xMax] - $die_x }]
set height [expr { [$die yMax] - $die_y }]
if { [$master getWidth] != $width || [$master getHeight] != $height } {
  fail "outline: [$master getWidth] x [$master getHeight] in the LEF, $width x $height in the layout"
} else {
  puts "pass outline $width x $height"
}

dict for { name entry } $layout {
  if { ![dict exists $view $name] } {
    fail "$name: a port of the layout, no pin in the LEF"
    continue
  }
  lassign $entry direction layout_shapes
  lassign [dict get $view $name] view_direction view_shapes
  if { $direction ne $view_direction } {
    fail "$name: $view_direction in the LEF, $direction in the layout"
  }
  set layout_layers [lsort -unique [lmap shape $layout_shapes { lindex $shape 0 }]]
  set view_layers [lsort -unique [lmap shape $view_shapes { lindex $shape 0 }]]
  if { $layout_layers ne $view_layers } {
    fail "$name: on $view_layers in the LEF, on $layout_layers in the layout"
  } elseif { $layout_shapes ne $view_shapes } {
    fail "$name: [llength $view_shapes] shapes in the LEF differ from [llength $layout_shapes]\
      in the layout, such as {[lindex $view_shapes 0]} against {[lindex $layout_shapes 0]}"
  }
}
dict for { name entry } $view {
  if { ![dict exists $layout $name] } {
    fail "$name: a pin of the LEF, no port in the layout"
  }
}

if { $failed > 0 } {
  puts "FAIL $failed differences between the LEF and the routed layout"
  exit 1
}
puts "pass every port of the layout is a pin of the LEF, with the same direction, layers and shapes"
