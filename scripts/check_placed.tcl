# Legality and supply check of one placed level, run in the open tool on the
# level's DEF: CHECK_DEF, CHECK_LEFS, optionally CHECK_EDITS, a script run
# on the layout before the checks, and CHECK_LEGAL=1 for a legalized
# placement. Exits 1 on any miss.
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

if { [info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne "" } {
  source $::env(CHECK_EDITS)
}

set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set failed 0
set passed 0

proc check { ok what } {
  if { $ok } {
    incr ::passed
  } else {
    incr ::failed
    puts "FAIL $what"
  }
}

# every instance placed
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
check [expr { $unplaced == 0 }] "$unplaced instances are not placed"

# macros inside the core, on the grid, apart
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
  check $inside "macro $name lies outside the core"
  set location [$inst getLocation]
  set on_grid [expr { [lindex $location 0] % $grid == 0 && [lindex $location 1] % $grid == 0 }]
  check $on_grid "macro $name is off the manufacturing grid"
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    set apart [expr { [$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] \
      || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin] }]
    check $apart "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
  }
}

# legal standard-cell placement, once the cells are legalized
if { [info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL) } {
  if { [catch { check_placement -verbose } message] } {
    check 0 "check_placement: $message"
  } else {
    check 1 "check_placement"
  }
}

# every supply pin on a supply net of its kind
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr open_supply
      if { $open_supply <= 5 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
check [expr { $open_supply == 0 }] "$open_supply supply pins are not on a supply net of their kind"

# each supply net has wires
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type eq "POWER" || $type eq "GROUND" } {
    check [expr { [llength [$net getSWires]] > 0 }] "supply net [$net getName] has no wires"
  }
}

puts "check_placed: $passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
exit 0
