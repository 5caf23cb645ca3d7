# Damage to a quad's clock tree for the grade's capture window: buffers in
# front of the clock pin of one falling-edge capture flop, added one at a
# time until the flop's late insertion lies between the grade's ceiling and
# the 1.0 GHz part's, 5 ps or more from each. Sourced by
# scripts/check_clocks.tcl at the quad level, after the parasitics.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# the ceiling of a grade's window, from the grade table
proc ceiling { grade } {
  set table [interp create]
  $table eval [list set speed_grade $grade]
  $table eval [list source $::grade_table_file]
  set value [$table eval { grade capture_insertion_max }]
  interp delete $table
  return $value
}
set low [expr { [ceiling g11] + 5 }]
set high [expr { [ceiling g10] - 5 }]

# late insertion of the falling edge at a pin, from qclk's port
proc late_fall { pin } {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if { ![regexp {\(qclk v\) r \S+ f [0-9.]+:([0-9.]+)} $text -> late] } {
    error "no falling qclk edge at [get_full_name $pin]: $text"
  }
  return $late
}
proc insertion { pin } {
  return [expr { [late_fall $pin] - [late_fall [get_ports qclk]] }]
}

set flop ""
foreach inst [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } [$block getInsts]] {
  if { [string match "*u_capture.captured*" [$inst getName]] } {
    set flop $inst
    break
  }
}
if { $flop eq "" } {
  error "no capture flop to damage"
}
set pin [get_pins "[$flop getName]/CLK"]
set before [insertion $pin]

set clock_pin [$flop findITerm CLK]
set source [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
set count 0
set now $before
while { $now < $low } {
  if { $count == 20 } {
    error "20 buffers leave [$flop getName] at [format %.1f $now] ps"
  }
  set cell [odb::dbInst_create $block $buffer "capture_damage_$count"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $source
  set source [odb::dbNet_create $block "capture_damage_net_$count"]
  [$cell findITerm Y] connect $source
  $clock_pin disconnect
  $clock_pin connect $source
  incr count
  set now [insertion $pin]
}
if { $now > $high } {
  error "[$flop getName] passed the 1.0 GHz ceiling at [format %.1f $now] ps"
}
puts [format "damage: %d buffers in front of %s/CLK move its late insertion from %.1f to %.1f ps" \
  $count [$flop getName] $before $now]
