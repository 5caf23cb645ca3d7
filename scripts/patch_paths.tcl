# Worst setup and hold through the cells that a metal-only change put to
# use, flat with every quad copy, in one mode and corner: the spare cells
# (by the flow's names) that are no longer unused spares (by their
# connections). Exits 1 when none is found or a path through them misses.
source [file join [file dirname [info script]] flat_view.tcl]

puts "patch paths $mode $corner"
puts "  $view"

set used {}
foreach cell [get_cells -quiet spare_*] {
  if { ![dict exists $spares [get_full_name $cell]] && ![regexp {^TIE} [get_property $cell ref_name]] } {
    lappend used $cell
  }
}
if { [llength $used] == 0 } {
  puts "FAIL no spare cell is in use"
  exit 1
}
set outputs [get_pins -of_objects $used -filter "direction == output"]
puts "  [llength $used] spare cells in use, [llength $outputs] outputs"

set failed 0
foreach check { max min } {
  set name [expr { $check eq "max" ? "setup" : "hold" }]
  set worst ""
  set found [worst_path -path_delay $check -through $outputs]
  if { $found ne {} } {
    lassign $found worst path
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
  }
  if { $worst eq "" } {
    puts [format "     %-5s through the patch: no paths" $name]
    continue
  }
  set mark [expr { $worst >= 0 ? "pass" : "FAIL" }]
  if { $worst < 0 } {
    incr failed
  }
  puts [format "%s %-5s through the patch %9.1f ps, from %s to %s" $mark $name $worst $from $to]
}
exit [expr { $failed > 0 }]
