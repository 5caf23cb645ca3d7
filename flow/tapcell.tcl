# Taps and end caps; rows stop short of macros by the halo
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Short rows, as in the top's west strip and beside macros, may get no tap
# from the command above: each such row gets one in its middle.
set block [ord::get_db_block]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
    set box [$inst getBBox]
    lappend taps [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
set added 0

foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  foreach entry $taps {
    lassign $entry x0 y0 x1
    if { $y0 == [$box yMin] && $x1 > [$box xMin] && $x0 < [$box xMax] } {
      set found 1
      break
    }
  }
  if { $found } {
    continue
  }
  set site [$row getSpacing]
  set x [expr { [$box xMin] + (([$box xMax] - [$box xMin] - [$tap getWidth]) / 2 / $site) * $site }]
  set inst [odb::dbInst_create $block $tap "TAP_ROW_[incr added]"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
}
utl::report "Taps: $added placed by hand in short rows."
