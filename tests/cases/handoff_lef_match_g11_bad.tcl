# A damaged copy of the top's LEF (tclsh handoff_lef_match_g11_bad.tcl IN OUT):
# cclk one track higher, mclk on M6 and irq left out
lassign $argv source target
set in [open $source]
set out [open $target w]
set pin ""
set changed {}
while { [gets $in line] >= 0 } {
  if { [regexp {^\s*PIN (\S+)$} $line -> name] } {
    set pin $name
  } elseif { [regexp {^\s*END (\S+)$} $line -> name] && $name eq $pin } {
    set pin ""
    if { $name eq "irq" } {
      lappend changed irq
      continue
    }
  }
  if { $pin eq "irq" } {
    continue
  }
  if { $pin eq "cclk" && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head x1 y1 x2 y2 tail] } {
    set line [format "%s%s %.3f %s %.3f%s" $head $x1 [expr { $y1 + 0.216 }] $x2 [expr { $y2 + 0.216 }] $tail]
    lappend changed cclk
  }
  if { $pin eq "mclk" && [regsub {LAYER M5 } $line {LAYER M6 } line] } {
    lappend changed mclk
  }
  puts $out $line
}
close $in
close $out
if { [lsort -unique $changed] ne {cclk irq mclk} } {
  puts stderr "$source: only [lsort -unique $changed] of cclk, irq and mclk were damaged"
  exit 1
}
