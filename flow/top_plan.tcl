# Places of the top's blocks, worked out from the core and the masters, so
# that the pin, macro, region and check scripts agree
source [file join [file dirname [info script]] netlist_util.tcl]

proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-6) * $grid }]
}

proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 940 "No master $name is loaded."
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

# Quads in a column beside the west strip, quad 0 to the north, channels
# between them, and the SRAM columns east of each quad in its band. Macro
# corners snap to 2.16 um, where rows (0.27 um) and M4 tracks (0.048 um)
# meet, so every macro pin lies on a track.
proc top_plan { } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set lx [expr { [$core xMin] / double($dbu) }]
  set ly [expr { [$core yMin] / double($dbu) }]
  set ux [expr { [$core xMax] / double($dbu) }]
  set uy [expr { [$core yMax] / double($dbu) }]
  set grid 2.16

  lassign [master_size $::env(QUAD_MASTER)] quad_width quad_height
  lassign [master_size $::env(SRAM_MASTER)] sram_width sram_height
  set quads [llength [instances_of $::env(QUAD_MASTER)]]
  set srams [llength [instances_of $::env(SRAM_MASTER)]]
  set lanes [expr { $srams / $quads }]
  lassign [sram_grid $lanes] sram_rows sram_columns

  set channel $::env(QUAD_CHANNEL)

  # Columns stand in back-to-back pairs, R0 then MY; a channel between two
  # pairs takes the pins of both, so it is twice as wide as the first.
  set quad_x [snap_up [expr { $lx + $::env(STRIP_WIDTH) }] $grid]
  set columns {}
  set x [snap_up [expr { $quad_x + $quad_width + $::env(PIN_CHANNEL) }] $grid]
  for { set c 0 } { $c < $sram_columns } { incr c } {
    if { $c % 2 == 0 } {
      if { $c > 0 } {
        set x [snap_up [expr { $x + 2 * $::env(PIN_CHANNEL) }] $grid]
      }
      lappend columns [list $x R0]
    } else {
      lappend columns [list $x MY]
    }
    set x [expr { $x + $sram_width }]
  }

  set plan [dict create core [list $lx $ly $ux $uy] quad_size [list $quad_width $quad_height] \
    sram_size [list $sram_width $sram_height] quads $quads lanes $lanes \
    strip [list $lx $ly [expr { $quad_x - $::env(MACRO_ROWS_HALO_X) }] $uy] \
    sram_columns $columns]

  # A quad's east pins on M6 lie on the top's M6 tracks only where its
  # origin is a multiple of the M6 pitch (64 nm) as well: rows, M4 and M6
  # tracks meet every 8.64 um, so the quads stand on that grid.
  set quad_grid 8.64
  # The column is centred and then moved north onto the grid, since the
  # south edge has the most pins.
  set quad_pitch [snap_up [expr { $quad_height + $channel }] $quad_grid]
  set column_height [expr { ($quads - 1) * $quad_pitch + $quad_height }]
  set south_y [snap_up [expr { $ly + ($uy - $ly - $column_height) / 2.0 }] $quad_grid]
  set first_y [expr { $south_y + ($quads - 1) * $quad_pitch }]
  set quad_places {}
  set sram_places {}
  set stack [expr { $sram_rows * $sram_height + ($sram_rows - 1) * $::env(SRAM_GAP) }]
  for { set q 0 } { $q < $quads } { incr q } {
    set quad_y [expr { $first_y - $q * $quad_pitch }]
    lappend quad_places [list $quad_x $quad_y]

    # Lanes fill the band's rows from the north, west to east: at 5 lanes
    # lanes 0 to 2 share the north row and lanes 3 and 4 stand below the
    # first two. Columns go R0, MY, R0, so each pin edge faces a channel.
    set stack_top [expr { $quad_y + ($quad_height + $stack) / 2.0 }]
    for { set k 0 } { $k < $lanes } { incr k } {
      set row [expr { $k / $sram_columns }]
      lassign [lindex $columns [expr { $k % $sram_columns }]] x orientation
      set y [snap_down [expr { $stack_top - ($row + 1) * $sram_height - $row * $::env(SRAM_GAP) }] $grid]
      lappend sram_places [list [expr { $q * $lanes + $k }] $x $y $orientation]
    }
  }
  dict set plan quad_places $quad_places
  dict set plan sram_places $sram_places
  return $plan
}
