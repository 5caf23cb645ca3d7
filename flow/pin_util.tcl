# Procedures shared by the pin scripts of both levels

# Bits of a port bus in ascending order, or the scalar port itself
proc bus_bits { name } {
  set block [ord::get_db_block]
  if { [$block findBTerm $name] ne "NULL" } {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if { [regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name } {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if { [llength $bits] == 0 } {
    utl::error FLW 901 "No port named $name."
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Bits of one lane: the bus is split evenly over the lanes, lane 0 lowest
proc lane_bits { name lane lanes } {
  set bits [bus_bits $name]
  set width [expr { [llength $bits] / $lanes }]
  if { $width * $lanes != [llength $bits] } {
    utl::error FLW 902 "$name has [llength $bits] bits, not a multiple of $lanes lanes."
  }
  return [lrange $bits [expr { $lane * $width }] [expr { ($lane + 1) * $width - 1 }]]
}

# Places groups of pins along one edge, from north to south on the west and
# east edges and from west to east on the others. Each group gets a stretch
# of the span in proportion to its pins, and its pins are spread evenly in it,
# taking the layers in turn. Pins on one layer stay two tracks apart.
proc place_pin_groups { side layers low high groups } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch 0.0
  foreach layer $layers {
    set pitch [expr { max($pitch, 2.0 * [[[ord::get_db_tech] findLayer $layer] getPitch] / $dbu \
      / [llength $layers]) }]
  }

  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  if { $total * $pitch > $high - $low } {
    utl::error FLW 903 "$total pins need [expr { $total * $pitch }] um on the $side edge,\
      which has [expr { $high - $low }] um."
  }

  set step [expr { ($high - $low) / double($total) }]
  set position 0
  foreach group $groups {
    foreach pin $group {
      set along [expr { $step * ($position + 0.5) }]
      switch $side {
        west {
          set location [list [expr { [$die xMin] / double($dbu) }] [expr { $high - $along }]]
        }
        east {
          set location [list [expr { [$die xMax] / double($dbu) }] [expr { $high - $along }]]
        }
        south {
          set location [list [expr { $low + $along }] [expr { [$die yMin] / double($dbu) }]]
        }
        north {
          set location [list [expr { $low + $along }] [expr { [$die yMax] / double($dbu) }]]
        }
      }
      set layer [lindex $layers [expr { $position % [llength $layers] }]]
      place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
      incr position
    }
  }
}
