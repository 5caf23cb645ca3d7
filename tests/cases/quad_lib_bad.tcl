# A damaged fast timing view of the quad (tclsh quad_lib_bad.tcl SLOW OUT):
# the slow corner's arcs under the fast library's name, as a view written
# with both corners loaded would carry them
lassign $argv source target
set in [open $source]
set text [read $in]
close $in
if { [regsub {library \(vborx_quad_slow\)} $text {library (vborx_quad_fast)} text] != 1 } {
  puts stderr "no library vborx_quad_slow in $source"
  exit 1
}
set out [open $target w]
puts -nonewline $out $text
close $out
