# Grade top pins: release 1.2's, from the pin table, whatever the quad's width
#
# The 1.0 GHz script runs first, for its port buffers. It spreads the
# frame-memory, test, link and AXI pins between ends that the quad's width
# sets, so a grade quad wider than the 1.0 GHz one would move them. Every
# signal pin is then put back where the table has it. The supply pins come
# later, from the power grid, and are left to the pin check on the DEF.
source [file join [file dirname [info script]] .. pins_top.tcl]

set table_file $::env(G11_PIN_TABLE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc to_dbu { value } {
  return [expr { round($value * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

# layer and box of every shape of a port, sorted, with the shape's status
proc pin_boxes { bterm } {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$bpin getPlacementStatus]]
    }
  }
  return [lsort $boxes]
}

# The table's FIXED is the database's FIRM, as the DEF reader and writer
# map it.
set statuses { FIXED FIRM PLACED PLACED COVER COVER }
set table [dict create]
set file [open $table_file]
while { [gets $file line] >= 0 } {
  set words [regexp -all -inline {\S+} $line]
  if { [llength $words] == 0 || [string index [lindex $words 0] 0] eq "#" } {
    continue
  }
  lassign $words kind name
  if { $kind eq "design" && [llength $words] == 2 } {
    set design $name
  } elseif { $kind eq "die" && [llength $words] == 5 } {
    set die_box [lmap value [lrange $words 1 end] { to_dbu $value }]
  } elseif { $kind eq "pin" && [llength $words] == 13 && [lindex $words 11] eq "N"
             && [dict exists $statuses [lindex $words 12]] } {
    lassign $words - - - use layer xl yl xh yh x y - status
    if { $use in { POWER GROUND } } {
      continue
    }
    set x [to_dbu $x]
    set y [to_dbu $y]
    set status [dict get $statuses $status]
    dict lappend table $name [list "$x $y $status" [list $layer [expr { $x + [to_dbu $xl] }] \
      [expr { $y + [to_dbu $yl] }] [expr { $x + [to_dbu $xh] }] [expr { $y + [to_dbu $yh] }] $status]]
  } else {
    utl::error FLW 913 "Unparsed line in $table_file: $line"
  }
}
close $file

# the table must be this design's, on this die, with this design's ports
set die [$block getDieArea]
if { ![info exists design] || ![info exists die_box] || $design ne [$block getName]
     || $die_box ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] } {
  utl::error FLW 914 "$table_file is not a pin table of [$block getName] on its die\
    ([$die xMin] [$die yMin] [$die xMax] [$die yMax])."
}
set ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni { POWER GROUND } } {
    lappend ports [$bterm getName]
  }
}
set missing {}
foreach name $ports {
  if { ![dict exists $table $name] } {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $table] {
  if { $name ni $ports } {
    lappend extra $name
  }
}
if { [llength $missing] > 0 || [llength $extra] > 0 } {
  utl::error FLW 915 "Ports and pin table differ. Ports not in $table_file ([llength $missing]):\
    [lrange $missing 0 4]. Table pins that are not ports ([llength $extra]): [lrange $extra 0 4]."
}

# Shapes that share an origin in the table share a pin, as in the DEF that
# the table was written from.
set moved 0
foreach name $ports {
  set bterm [$block findBTerm $name]
  set pins [dict create]
  foreach entry [dict get $table $name] {
    dict lappend pins {*}$entry
  }
  set wanted [lsort [concat {*}[dict values $pins]]]
  if { [pin_boxes $bterm] eq $wanted } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  dict for { origin shapes } $pins {
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer_name x1 y1 x2 y2 status
      set layer [$tech findLayer $layer_name]
      if { $layer eq "NULL" } {
        utl::error FLW 916 "Pin $name: no layer $layer_name."
      }
      odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    }
    $bpin setPlacementStatus $status
  }
  if { [pin_boxes $bterm] ne $wanted } {
    utl::error FLW 917 "Pin $name is at [pin_boxes $bterm], not at $wanted from $table_file."
  }
  incr moved
}
utl::report "Grade top pins: [llength $ports] from $table_file, $moved moved from the 1.0 GHz script's places"
