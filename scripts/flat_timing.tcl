# Flat timing of the top with every quad copy in place, in one mode and
# corner: the netlists of both levels (CHECK_NETLISTS, the top's first) and
# their SPEF, the quad's under each u_quadN. Setup is judged at SS, hold at
# every corner. Exits 1 on a miss, when nothing is timed, when a timed net
# has no parasitics, or when the constraints are not those of the speed
# grade that CHECK_GRADE names. A miss names the clock that captures its
# worst path and that clock's period.
source [file join [file dirname [info script]] flat_view.tcl]

puts "flat $mode $corner: [join $::env(CHECK_NETLISTS) {, }]"
puts "  $view"
set failed [judge_grade]

# the clock that captures a path, and its period
proc captured_by { path } {
  set clock [get_property $path endpoint_clock]
  if { $clock in { "" NULL } } {
    return ""
  }
  return [format ", captured by %s at %g ps" [get_name $clock] [get_property $clock period]]
}

# one line: judged lines start with pass or FAIL; found is the worst slack
# and its path, as worst_path gives them
proc show { what check found judged } {
  lassign $found slack path
  if { $slack eq "" } {
    puts [format "     %-5s %-26s no paths" $check $what]
    return
  }
  set mark "    "
  if { $judged } {
    set mark [expr { $slack >= 0 ? "pass" : "FAIL" }]
    if { $slack < 0 } {
      incr ::failed
    }
  }
  set line [format "%s %-5s %-26s %9.1f ps" $mark $check $what $slack]
  if { $mark eq "FAIL" } {
    append line [captured_by $path]
  }
  puts $line
}

# groups of their own
set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set groups [list \
  "into the SRAM pins" [list -to $sram_inputs] \
  "out of the SRAM pins" [list -through $sram_outputs] \
  "pix_ ports" [list -to [get_ports pix_*]]]
foreach name { aclk cclk } {
  if { [llength [get_clocks -quiet $name]] > 0 } {
    lappend groups "from $name" [list -from [get_clocks $name]] "to $name" [list -to [get_clocks $name]]
  } else {
    puts "     $name: no such clock in $mode"
  }
}

foreach { check delay } { setup max hold min } {
  set judged [expr { $check eq "hold" || $corner eq "SS" }]
  set all [worst_path -path_delay $delay]
  if { $all eq {} } {
    puts "FAIL $check: no path timed"
    incr failed
    continue
  }
  show "all paths" $check $all $judged
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  puts "       worst from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  foreach { name selection } $groups {
    show $name $check [worst_path -path_delay $delay {*}$selection] $judged
  }
}

if { $failed > 0 } {
  exit 1
}
