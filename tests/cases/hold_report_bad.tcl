# Damage for the hold report to find: the sample inputs ask a nanosecond of
# hold, unconnected hold buffers make up 10% of the cell area, and a working
# flop takes its clock from a tie net while its data pins stay on logic.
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

# the first working flop by name, on the first tie cell's net
set flop ""
foreach cell [lsort -command { apply { { a b } { string compare [get_full_name $a] [get_full_name $b] } } } \
    [get_cells -hierarchical -filter "ref_name =~ SDF*" *]] {
  if { ![dict exists $spares [get_full_name $cell]] } {
    set flop $cell
    break
  }
}
set tie [lindex [get_cells -hierarchical -filter "ref_name =~ TIE*" *] 0]
if { $flop eq "" || $tie eq "" } {
  error "no working flop or tie cell to damage"
}
set tie_net [get_nets -of_objects [get_pins -of_objects $tie -filter "direction == output"]]
set clock_pin [get_pins -of_objects $flop -filter "name == CLK"]
disconnect_pin [get_nets -of_objects $clock_pin] $clock_pin
connect_pin $tie_net $clock_pin
puts "damage: afe_data asks 1000 ps of hold, $count unconnected hold buffers added,\
  [get_full_name $flop] clocked from [get_full_name $tie_net]"
