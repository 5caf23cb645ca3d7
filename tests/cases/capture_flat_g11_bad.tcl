# Damage to the top's qclk0 tree for the grade's capture window in the flat
# view: the wire from the qclk0 pin is given extra delay, so that every
# qclk0 sink moves by the same amount and the latest capture flop of quad 0
# lands halfway between the grade's ceiling and the 1.0 GHz part's. Skew
# stays as it was and insertion stays under its limit, so the session passes
# at 1.0 GHz. The delay is set from the grade table whatever the grade of
# the session. Sourced by scripts/check_clocks.tcl in the flat view, after
# scripts/check_util.tcl.
proc ceiling { grade } {
  set table [interp create]
  $table eval [list set speed_grade $grade]
  $table eval [list source $::grade_table_file]
  set value [$table eval { grade capture_insertion_max }]
  interp delete $table
  return $value
}
set target [expr { ([ceiling g11] + [ceiling g10]) / 2.0 }]

# late arrival of qclk0's falling edge at a pin
proc late_fall { pin } {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if { ![regexp {\(qclk0 v\) r \S+ f [0-9.]+:([0-9.]+)} $text -> late] } {
    error "no falling qclk0 edge at [get_full_name $pin]: $text"
  }
  return $late
}

proc latest_capture { } {
  set root [late_fall [get_ports qclk0]]
  set latest ""
  foreach pin [get_pins -quiet u_quad0/*u_capture.captured*/CLK] {
    set insertion [expr { [late_fall $pin] - $root }]
    if { $latest eq "" || $insertion > $latest } {
      set latest $insertion
    }
  }
  if { $latest eq "" } {
    error "no capture flop in u_quad0"
  }
  return $latest
}

set port [sta::get_port_pin [get_ports qclk0]]
set net [driver_net $port]
set loads [lsearch -all -inline -not -exact [lmap pin [sta::net_load_pins $net] { get_full_name $pin }] qclk0]
if { [llength $loads] != 1 } {
  error "qclk0's pin drives [llength $loads] loads, not one"
}
set load [get_pins [lindex $loads 0]]
set before [latest_capture]
set delay [expr { $target - $before }]
for { set step 0 } { $step < 4 } { incr step } {
  set_assigned_delay -net -from $port -to $load $delay
  set now [latest_capture]
  if { abs($now - $target) <= 1.0 } {
    break
  }
  set delay [expr { $delay + $target - $now }]
}
if { abs($now - $target) > 1.0 } {
  error "the latest capture flop of u_quad0 is at $now ps, not $target ps"
}
puts [format "damage: the wire from qclk0 to %s at %.1f ps moves the latest capture insertion of u_quad0 from %.1f to %.1f ps" \
  [get_full_name $load] $delay $before $now]
