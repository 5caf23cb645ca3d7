# Quad floorplan: die sized from the netlist, tall enough for its SRAM stack
source [file join [file dirname [info script]] netlist_util.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# cell area, with every flop counted at its scan twin's size
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area_um2 $master]
  set cell_area [expr { $cell_area + $area }]
  set twin [[ord::get_db] findMaster [scan_twin_name [$master getName]]]
  if { $twin ne "NULL" } {
    set scan_area [expr { $scan_area + [master_area_um2 $twin] - $area }]
  }
}

# Port buffers, repair, the clock tree and hold buffers come later; the
# allowance keeps their cells inside the utilization target, as do the taps.
set needed [expr { ($cell_area + $scan_area) * (1.0 + $::env(GROWTH_ALLOWANCE) / 100.0) }]
set core_area [expr { $needed / ($::env(UTILIZATION_TARGET) / 100.0 - [tap_share]) }]

# Each lane's SRAM stands east of the quad in its band, so the band holds
# the SRAM rows.
set lanes [llength [get_ports wr_en*]]
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_height [expr { double([$sram getHeight]) / $dbu }]
lassign [sram_grid $lanes] sram_rows sram_columns
set stack_height [expr { $sram_rows * $sram_height + ($sram_rows - 1) * $::env(SRAM_GAP) \
  + 2 * $::env(SRAM_MARGIN) }]

# core on whole rows and sites
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set row_height [expr { double([$site getHeight]) / $dbu }]
set site_width [expr { double([$site getWidth]) / $dbu }]
set margin $::env(CORE_MARGIN_UM)
set height [expr { max(sqrt($core_area * $::env(QUAD_ASPECT)), $stack_height - 2 * $margin) }]
set rows [expr { int(ceil($height / $row_height / 2.0)) * 2 }]
set core_height [expr { $rows * $row_height }]
set sites [expr { int(ceil($core_area / $core_height / $site_width)) }]
set core_width [expr { $sites * $site_width }]

set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] \
  [expr { $margin + $core_height }]]

utl::report [format "Quad floorplan: %d lanes, cells %.1f um2 (+%.1f scan), core %.2f x %.2f um, \
die %.2f x %.2f um, %.1f%% now" $lanes $cell_area $scan_area $core_width $core_height \
  $die_width $die_height [expr { 100.0 * $cell_area / ($core_width * $core_height) }]]
