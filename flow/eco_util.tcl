# Procedures shared by the ECO's binding and buffering, on the routed top

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc um { value } {
  return [format %.2f [expr { double($value) / $::dbu }]]
}

proc is_tie { inst } {
  return [string match TIE* [[$inst getMaster] getName]]
}

# A spare is free when every input is on a net that only tie cells drive and
# no output has a net. Names only say where to look.
proc is_free { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      if { $net ne "NULL" } {
        return 0
      }
      continue
    }
    if { $net eq "NULL" } {
      return 0
    }
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] && ![is_tie [$other getInst]] } {
        return 0
      }
    }
    if { [llength [$net getBTerms]] > 0 } {
      return 0
    }
  }
  return 1
}
