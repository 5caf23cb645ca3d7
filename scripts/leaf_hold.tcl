# Hold at every register that a listed net clocks, flat with every quad copy,
# in one mode and corner: the nets of CHECK_LEAF_NETS (one a line) that reach
# a register's clock pin are the clock leaves, and each such register's worst
# hold is read at its data and scan pins. Exits 1 on a miss, when no listed
# net is a clock leaf, or when a listed net is missing.
source [file join [file dirname [info script]] flat_view.tcl]

puts "leaf hold $mode $corner: $::env(CHECK_LEAF_NETS)"
puts "  $view"

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}

set failed 0
set leaves 0
set handle [open $::env(CHECK_LEAF_NETS)]
while { [gets $handle name] >= 0 } {
  set name [string trim $name]
  if { $name eq "" } {
    continue
  }
  set net [get_nets -quiet $name]
  if { [llength $net] == 0 } {
    puts "FAIL net $name is not in the netlist"
    incr failed
    continue
  }
  # a spare group's tie net reaches an unused spare flop's clock pin, and
  # is no clock leaf
  set tied 0
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if { [regexp {^TIE} [get_property [get_cells -of_objects $driver] ref_name]] } {
      set tied 1
    }
  }
  if { $tied } {
    continue
  }
  set registers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if { [dict exists $clock_pins [get_full_name $pin]] } {
      lappend registers [get_cells -of_objects $pin]
    }
  }
  if { [llength $registers] == 0 } {
    continue
  }
  incr leaves
  set worst ""
  set where ""
  foreach register $registers {
    set data [get_pins -quiet -of_objects $register -filter "direction == input && name != CLK"]
    if { [llength $data] == 0 } {
      continue
    }
    set found [worst_path -path_delay min -to $data]
    if { $found ne {} && ($worst eq "" || [lindex $found 0] < $worst) } {
      lassign $found worst path
      set where [get_full_name [get_property $path endpoint]]
    }
  }
  if { $worst eq "" } {
    puts [format "     leaf %-28s %3d registers, no timed path" $name [llength $registers]]
    continue
  }
  set mark [expr { $worst >= 0 ? "pass" : "FAIL" }]
  if { $worst < 0 } {
    incr failed
  }
  puts [format "%s leaf %-28s %3d registers, worst hold %7.1f ps at %s" $mark $name [llength $registers] \
    $worst $where]
}
close $handle

if { $leaves == 0 } {
  puts "FAIL no listed net clocks a register"
  exit 1
}
exit [expr { $failed > 0 }]
