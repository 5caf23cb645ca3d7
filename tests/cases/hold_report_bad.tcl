# Damage for the hold report to find: the sample inputs ask a nanosecond of
# hold, and unconnected hold buffers make up 10% of the cell area.
set_input_delay -clock qclk -min -1000 [get_ports afe_data*]

set area 0.0
foreach cell [get_cells -hierarchical *] {
  if { ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]] } {
    set area [expr { $area + [get_property [get_lib_cells -of_objects $cell] area] }]
  }
}
set buffer [lindex [get_lib_cells */BUFx24_ASAP7_75t_R] 0]
set count [expr { int(0.1 * $area / [get_property $buffer area]) + 1 }]
for { set index 0 } { $index < $count } { incr index } {
  make_instance hold[expr { 900000 + $index }] $buffer
}
puts "damage: afe_data asks 1000 ps of hold, $count unconnected hold buffers added"
