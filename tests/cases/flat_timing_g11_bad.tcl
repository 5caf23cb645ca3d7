# Damage for the grade's flat timing check to find: the worst full-cycle
# path from a cclk register to a cclk register gets extra delay on its last
# net, so that its setup slack at the grade's period lies halfway between
# zero and the 91 ps that the 1.0 GHz period adds. The delay is set from
# the grade's period whatever the period of the constraints read, so the
# same path passes at 1000 ps. Sourced by scripts/timing_view.tcl.
proc cclk_period { grade } {
  set table [interp create]
  $table eval [list set speed_grade $grade]
  $table eval [list source $::grade_table_file]
  set value [$table eval { grade cclk_period }]
  interp delete $table
  return $value
}
set grade_period [cclk_period g11]
set margin [expr { ([cclk_period g10] - $grade_period) / 2.0 }]
set period [get_property [get_clocks cclk] period]
set target [expr { $period - $grade_period - $margin }]

proc rising_flop { pin } {
  return [expr { ![get_property $pin is_port]
    && [regexp {^(DFFH|SDFH|ASYNC_DFFH)} [get_property [get_cells -of_objects $pin] ref_name]] }]
}

set chosen ""
foreach path [find_timing_paths -path_delay max -from [get_clocks cclk] -to [get_clocks cclk] \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  if { [rising_flop [get_property $path startpoint]] && [rising_flop [get_property $path endpoint]]
       && [get_name [get_property $path startpoint_clock]] eq "cclk"
       && [get_name [get_property $path endpoint_clock]] eq "cclk" } {
    set chosen $path
    break
  }
}
if { $chosen eq "" } {
  error "no full-cycle cclk path to damage"
}
set start [get_full_name [get_property $chosen startpoint]]
set end [get_property $chosen endpoint]
set points [get_property $chosen points]
set driver [get_property [lindex $points end-1] pin]
set load [get_property [lindex $points end] pin]
if { [get_full_name $load] ne [get_full_name $end] } {
  error "the path's last point [get_full_name $load] is not its endpoint"
}
set wire [expr { [get_property [lindex $points end] arrival] - [get_property [lindex $points end-1] arrival] }]
set before [get_property $chosen slack]

proc slack_now { } {
  set path [lindex [find_timing_paths -path_delay max -through $::load -to $::end] 0]
  return [get_property $path slack]
}

# The net delay that is set may be derated, so it is corrected from the
# slack that it gives.
set assigned [expr { $wire + $before - $target }]
set slack $before
set applied $wire
for { set step 0 } { $step < 4 && abs($slack - $target) > 1.0 } { incr step } {
  set_assigned_delay -net -max -from $driver -to $load $assigned
  set applied $assigned
  set slack [slack_now]
  set assigned [expr { $assigned + $slack - $target }]
}
if { abs($slack - $target) > 1.0 } {
  error "the damaged path's slack is $slack ps, not $target ps"
}
puts [format "damage: cclk path from %s to %s, its last net (%s to %s) at %.1f ps, setup slack %.1f to %.1f ps at %g ps" \
  $start [get_full_name $end] [get_full_name $driver] [get_full_name $load] $applied $before $slack $period]
