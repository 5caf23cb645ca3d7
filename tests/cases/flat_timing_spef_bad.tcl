# A damaged SPEF for the flat timing check (tclsh flat_timing_spef_bad.tcl
# SPEF OUT NET): a copy without the wires of one net, so that its driver has
# no parasitics
if { [llength $argv] != 3 } {
  puts stderr "usage: tclsh flat_timing_spef_bad.tcl SPEF OUT NET"
  exit 1
}
lassign $argv source target net
set in [open $source]
set out [open $target.new w]

# The net keeps its name or takes an index in the name map.
set reference $net
set name_map 0
set dropped 0
set skip 0
while { [gets $in line] >= 0 } {
  if { [regexp {^\*[A-Z_]+} $line keyword] } {
    set name_map [expr { $keyword eq "*NAME_MAP" }]
  }
  if { $name_map && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name] && $name eq $net } {
    set reference $index
  }
  if { [regexp {^\*D_NET (\S+) } $line -> name] && $name eq $reference } {
    set skip 1
    incr dropped
  }
  if { $skip } {
    set skip [expr { $line ne "*END" }]
    continue
  }
  puts $out $line
}
close $in
close $out

if { $dropped != 1 } {
  file delete $target.new
  puts stderr "$dropped nets named $net in $source, not one"
  exit 1
}
file rename -force $target.new $target
puts "damage: no parasitics for net $net ($reference) in $target"
