# Clock periods, uncertainties and delay bounds of the speed grades (ps)
#
# A constraint file sets speed_grade to a column's name and sources this
# file. Every bound on a crossing is the shorter period of the two clocks
# that it joins, and an asynchronous pin takes the shortest period of the
# grade's functional clocks. The quad's budgets are derived in "Port budgets
# of the quad".

set grade_columns {g10 g11}

set grade_table {
  qclk_period                    {1000   909}
  cclk_period                    {1000   909}
  mclk_period                    {1250  1250}
  tclk_period                    {10000 10000}
  qclk_setup_uncertainty         {30     30}
  cclk_setup_uncertainty         {30     30}
  aclk_setup_uncertainty         {60     60}
  mclk_setup_uncertainty         {37.5   37.5}
  tclk_setup_uncertainty         {300    300}
  hold_uncertainty               {10     10}
  half_cycle_setup_uncertainty   {80     80}
  half_cycle_hold_uncertainty    {60     60}
  quad_crossing_bound            {1000   909}
  async_pin_bound                {1000   909}
  quad_afe_input_min             {-70    -70}
  quad_afe_input_max             {410    410}
  quad_write_output_max          {200    200}
  quad_crossing_output_max       {650    650}
  quad_async_input_bound         {300    300}
  quad_scan_port_bound           {1000   300}
  capture_insertion_min          {100    100}
  capture_insertion_max          {430    385}
}

proc grade {name} {
  global speed_grade grade_columns grade_table
  set column [lsearch -exact $grade_columns $speed_grade]
  if {$column < 0} {
    error "speed grade '$speed_grade' is not a column of the grade table"
  }
  if {![dict exists $grade_table $name]} {
    error "'$name' is not a row of the grade table"
  }
  return [lindex [dict get $grade_table $name] $column]
}
