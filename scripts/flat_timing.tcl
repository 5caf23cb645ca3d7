# Flat timing of the top with every quad copy in place, in one mode and
# corner, in the timer: the netlists of both levels (CHECK_NETLISTS, the
# top's first) and their SPEF, the quad's read under each u_quadN. Placed
# netlists come without SPEF and are timed without wires and with ideal
# clocks. mk/checks.mk sets the CHECK_* inputs; CHECK_EDITS, if set, runs
# once the constraints are read. Setup counts at SS, hold at every corner.
# Exits 1 on a miss, or when nothing is timed.
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set spef [expr { [info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "" }]
set quad_spef [expr { [info exists ::env(QUAD_SPEF)] ? $::env(QUAD_SPEF) : "" }]

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design vborx
read_sdc $::env(CHECK_SDC)

set quads [get_cells u_quad*]
if { [llength $quads] != 4 } {
  puts "FAIL the top holds [llength $quads] quads, not four"
  exit 1
}
if { $spef ne "" && $quad_spef ne "" } {
  read_spef $spef
  foreach quad $quads {
    read_spef -path [get_full_name $quad] $quad_spef
  }
  set_propagated_clock [all_clocks]
  # The port budgets count from the mean clock arrival at the port
  # registers, which the constraints can measure only on the built tree with
  # its parasitics, so they are read again now.
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  set view "parasitics $spef, and $quad_spef under each quad; propagated clocks"
} elseif { $spef eq "" && $quad_spef eq "" } {
  set view "no parasitics (placed netlists, no wires) and ideal clocks"
} else {
  puts "FAIL parasitics given for one level only"
  exit 1
}

if { [info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne "" } {
  source $::env(CHECK_EDITS)
}

puts "flat $mode $corner: [join $::env(CHECK_NETLISTS) {, }]"
puts "  $view"

# worst slack of the paths that the arguments select, "" where none
proc worst { args } {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { ![string is double -strict $slack] } {
      puts "FAIL unparsed slack '$slack'"
      exit 1
    }
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

set failed 0
# one line: judged lines start with pass or FAIL
proc show { what check slack judged } {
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
  puts [format "%s %-5s %-26s %9.1f ps" $mark $check $what $slack]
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
  set all [worst -path_delay $delay]
  if { $all eq "" } {
    puts "FAIL $check: no path timed"
    incr failed
    continue
  }
  show "all paths" $check $all $judged
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  puts "       worst from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  foreach { name selection } $groups {
    show $name $check [worst -path_delay $delay {*}$selection] $judged
  }
}

if { $failed > 0 } {
  exit 1
}
