# A damaged copy of the quad's netlist (tclsh netlist_ports_bad.tcl IN OUT):
# scan_out one bit narrower and cfg_req an output
lassign $argv source target
set in [open $source]
set text [read $in]
close $in
foreach { from to } { {output [3:0] scan_out;} {output [2:0] scan_out;} {input cfg_req;} {output cfg_req;} } {
  if { [string first $from $text] < 0 } {
    puts stderr "no '$from' in $source"
    exit 1
  }
  set text [string map [list $from $to] $text]
}
set out [open $target w]
puts -nonewline $out $text
close $out
