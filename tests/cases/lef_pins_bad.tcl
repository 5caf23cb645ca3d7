# A damaged copy of the quad's LEF (tclsh lef_pins_bad.tcl IN OUT): wr_en[0]
# one track higher, cfg_req on M5 and stat_req left out
lassign $argv source target
set in [open $source]
set out [open $target w]
set pin ""
while { [gets $in line] >= 0 } {
  if { [regexp {^\s*PIN (\S+)$} $line -> name] } {
    set pin $name
  } elseif { [regexp {^\s*END (\S+)$} $line -> name] && $name eq $pin } {
    set pin ""
    if { $name eq "stat_req" } {
      continue
    }
  }
  if { $pin eq "stat_req" } {
    continue
  }
  if { $pin eq "wr_en\[0\]" && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head x1 y1 x2 y2 tail] } {
    set line [format "%s%s %.3f %s %.3f%s" $head $x1 [expr { $y1 + 0.216 }] $x2 [expr { $y2 + 0.216 }] $tail]
  }
  if { $pin eq "cfg_req" } {
    regsub {LAYER M4 } $line {LAYER M5 } line
  }
  puts $out $line
}
close $in
close $out
