# Spare cells for metal-only changes: groups of a fixed mix on a grid, denser
# over the control logic, created after scan stitching so that no chain takes
# a spare flop. Each group has one tie cell that holds every spare input low,
# and the spare outputs stay open.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] netlist_util.tcl]
load_design 3_3_place_gp_stitched.odb 2_floorplan.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

# the mix: kind, master and count, one group's worth
set mix {}
foreach { kind master_name count } $::env(SPARE_MIX) {
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 960 "Spare master $master_name is not in the libraries."
  }
  lappend mix [list $kind $master $count]
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if { $tie_master eq "NULL" } {
  utl::error FLW 961 "Spare tie cell $::env(SPARE_TIE_CELL) is not in the libraries."
}

# Keep-outs: every macro with its halo, the fences, and at the top the
# channels between the quads, which run across the SRAM columns too.
set core [$block getCoreArea]
set keepout [expr { $::env(SPARE_KEEPOUT) * $dbu }]
set blocked {}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macros $inst
    lappend blocked [list [expr { [$box xMin] - $keepout }] [expr { [$box yMin] - $keepout }] \
      [expr { [$box xMax] + $keepout }] [expr { [$box yMax] + $keepout }]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [expr { [$box xMin] - $keepout }] [expr { [$box yMin] - $keepout }] \
      [expr { [$box xMax] + $keepout }] [expr { [$box yMax] + $keepout }]]
  }
}
if { [info exists ::env(QUAD_MASTER)] } {
  set quads {}
  set macro_east [$core xMin]
  foreach inst $macros {
    set macro_east [expr { max($macro_east, [[$inst getBBox] xMax]) }]
    if { [[$inst getMaster] getName] eq $::env(QUAD_MASTER) } {
      lappend quads [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
  }
  set quads [lsort -integer -index 0 $quads]
  for { set i 1 } { $i < [llength $quads] } { incr i } {
    set below [lindex $quads [expr { $i - 1 }] 1]
    set above [lindex $quads $i 0]
    lappend blocked [list [$core xMin] [expr { $below - $keepout }] \
      [expr { $macro_east + $keepout }] [expr { $above + $keepout }]]
  }
}

proc is_free { x y } {
  set core [[ord::get_db_block] getCoreArea]
  set edge [expr { 2 * $::dbu }]
  if { $x < [$core xMin] + $edge || $x > [$core xMax] - $edge - 4 * $::dbu \
      || $y < [$core yMin] + $edge || $y > [$core yMax] - $edge } {
    return 0
  }
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 0
    }
  }
  return 1
}

# nearest free point within a radius, searched on a 0.54 um lattice
proc nearest_free { x y radius } {
  set step [expr { int(0.54 * $::dbu) }]
  set best {}
  set best_distance {}
  set reach [expr { int($radius / $step) }]
  for { set i -$reach } { $i <= $reach } { incr i } {
    for { set j -$reach } { $j <= $reach } { incr j } {
      set px [expr { $x + $i * $step }]
      set py [expr { $y + $j * $step }]
      set distance [expr { abs($i) + abs($j) }]
      if { ($best_distance eq "" || $distance < $best_distance) && [is_free $px $py] } {
        set best [list $px $py]
        set best_distance $distance
      }
    }
  }
  return $best
}

# grid points of a box at a pitch, centred in it
proc grid_points { x0 y0 x1 y1 pitch } {
  set columns [expr { max(1, int(floor(($x1 - $x0) / double($pitch)))) }]
  set rows [expr { max(1, int(floor(($y1 - $y0) / double($pitch)))) }]
  set left [expr { ($x0 + $x1) / 2.0 - ($columns - 1) * $pitch / 2.0 }]
  set bottom [expr { ($y0 + $y1) / 2.0 - ($rows - 1) * $pitch / 2.0 }]
  set points {}
  for { set c 0 } { $c < $columns } { incr c } {
    for { set r 0 } { $r < $rows } { incr r } {
      lappend points [list [expr { round($left + $c * $pitch) }] [expr { round($bottom + $r * $pitch) }]]
    }
  }
  return $points
}

# Dense grid over the control logic: the box that holds the middle 90% of
# the named modules' flops, in each direction.
set points {}
lassign $::env(SPARE_DENSE) dense_pitch_um
set dense_pitch [expr { $dense_pitch_um * $dbu }]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop [[$inst getMaster] getName]] } {
    continue
  }
  foreach pattern [lrange $::env(SPARE_DENSE) 1 end] {
    if { [string match $pattern [$inst getName]] } {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
      break
    }
  }
}
if { [llength $xs] == 0 } {
  utl::error FLW 962 "No flop matches the dense spare patterns [lrange $::env(SPARE_DENSE) 1 end]."
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low [expr { int(0.05 * [llength $xs]) }]
set high [expr { int(0.95 * [llength $xs]) }]
set dense_box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
foreach point [grid_points {*}$dense_box $dense_pitch] {
  set free [nearest_free {*}$point [expr { $dense_pitch / 2 }]]
  if { $free ne "" } {
    lappend points $free
  }
}
set dense_count [llength $points]

# sparse grid over the rest of the core, away from the dense points
set sparse_pitch [expr { $::env(SPARE_PITCH) * $dbu }]
foreach point [grid_points [$core xMin] [$core yMin] [$core xMax] [$core yMax] $sparse_pitch] {
  set free [nearest_free {*}$point [expr { $sparse_pitch / 2 }]]
  if { $free eq "" } {
    continue
  }
  set near 0
  foreach other $points {
    if { abs([lindex $other 0] - [lindex $free 0]) + abs([lindex $other 1] - [lindex $free 1]) \
        < $dense_pitch } {
      set near 1
      break
    }
  }
  if { !$near } {
    lappend points $free
  }
}

# Each group in two rows from its grid point: the wide cells first, so
# that the legaliser moves the group as little as it can.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set area 0.0
set cells 0
set report [open $::env(RESULTS_DIR)/spares.txt w]
set index 0
foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
  set group [format "spare_%02d" $index]
  lassign $point x y
  set tie [odb::dbInst_create $block $tie_master "${group}_tie"]
  set low_net [odb::dbNet_create $block "${group}_low"]
  foreach mterm [$tie_master getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" } {
      [$tie findITerm [$mterm getName]] connect $low_net
    }
  }
  set members [list $tie]
  foreach entry [lsort -decreasing -integer -index 1 [lmap item $mix { list $item [[lindex $item 1] getWidth] }]] {
    lassign [lindex $entry 0] kind master count
    for { set i 0 } { $i < $count } { incr i } {
      set inst [odb::dbInst_create $block $master "${group}_${kind}${i}"]
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] in { SIGNAL CLOCK } && [$mterm getIoType] eq "INPUT" } {
          [$inst findITerm [$mterm getName]] connect $low_net
        }
      }
      lappend members $inst
    }
  }
  $low_net setDoNotTouch 1
  set widths [list 0 0]
  foreach inst [lreverse $members] {
    set row [expr { [lindex $widths 0] <= [lindex $widths 1] ? 0 : 1 }]
    $inst setLocation [expr { $x + [lindex $widths $row] }] [expr { $y + $row * $row_height }]
    $inst setPlacementStatus PLACED
    lset widths $row [expr { [lindex $widths $row] + [[$inst getMaster] getWidth] }]
    # gates keep their place and size through repair; a flop may not be
    # dont_touch, because the tree builder stops on one
    if { ![is_register [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
    set area [expr { $area + [master_area_um2 [$inst getMaster]] }]
    incr cells
  }
  puts $report [format "%s %.2f %.2f %s" $group [um $x] [um $y] [lmap inst $members { [$inst getMaster] getName }]]
  incr index
}
close $report

# the level's cell area, for the share that the spares take
set logic 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![string match spare_* [$inst getName]] } {
    set logic [expr { $logic + [master_area_um2 $master] }]
  }
}
utl::report [format "Spares: %d groups (%d over the control logic, pitch %.1f um; the rest at %.1f um),\
  %d cells, %.2f um2, %.2f%% of the other standard cells' %.1f um2" $index $dense_count \
  $dense_pitch_um $::env(SPARE_PITCH) $cells $area [expr { 100.0 * $area / $logic }] $logic]

# farthest control register from its nearest group
set farthest 0
set farthest_name ""
foreach inst [$block getInsts] {
  if { ![is_scan_flop [[$inst getMaster] getName]] } {
    continue
  }
  set match 0
  foreach pattern [lrange $::env(SPARE_DENSE) 1 end] {
    if { [string match $pattern [$inst getName]] } {
      set match 1
    }
  }
  if { !$match } {
    continue
  }
  lassign [$inst getLocation] fx fy
  set nearest ""
  foreach point $points {
    set distance [expr { abs([lindex $point 0] - $fx) + abs([lindex $point 1] - $fy) }]
    if { $nearest eq "" || $distance < $nearest } {
      set nearest $distance
    }
  }
  if { $nearest > $farthest } {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
utl::report [format "Farthest control flop from a spare group: %s, %.1f um (Manhattan, at global placement)" \
  $farthest_name [um $farthest]]

global_connect
orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
