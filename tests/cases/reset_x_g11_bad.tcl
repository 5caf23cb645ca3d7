# Damaged copy of the grade's register file for the reset check, in tclsh:
#   tclsh tests/cases/reset_x_g11_bad.tcl GRADE_REGS OUTPUT
# aw_full loses its reset, so axi_awready stays unknown after reset. The
# grade's file is copied rather than rtl/vborx_regs.sv, since the grade's
# register file has ports that the 1.0 GHz part's lacks.
lassign $argv source output
set channel [open $source]
set lines [split [read $channel] "\n"]
close $channel

set found {}
for { set index 1 } { $index < [llength $lines] } { incr index } {
  if { [regexp {^\s*if \(!rst_n\) begin\s*$} [lindex $lines $index-1]]
       && [regexp {^\s*aw_full <= 1'b0;\s*$} [lindex $lines $index]] } {
    lappend found $index
  }
}
if { [llength $found] != 1 } {
  puts "FAIL [llength $found] resets of aw_full found in $source, not one"
  exit 1
}

set lines [lreplace $lines [lindex $found 0] [lindex $found 0]]
set channel [open $output w]
puts $channel "// Damaged copy of the grade's register file for the reset check: aw_full"
puts $channel "// has lost its reset, so axi_awready stays unknown after reset."
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "damage: the reset of aw_full taken out of line [expr { [lindex $found 0] + 1 }] of $source"
