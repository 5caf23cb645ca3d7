# Bad input for the placement check: one cell off its supply and one macro
# pushed onto its neighbour, off the manufacturing grid.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE" } {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] eq "POWER" } {
        $iterm disconnect
      }
    }
    break
  }
}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] >= 2 } {
  set target [lindex [[lindex $macros 1] getLocation] 0]
  set y [lindex [[lindex $macros 1] getLocation] 1]
  [lindex $macros 0] setPlacementStatus PLACED
  [lindex $macros 0] setLocation [expr { $target + 1 }] $y
}
