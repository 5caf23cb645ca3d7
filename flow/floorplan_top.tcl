# Top floorplan: a tall die whose area holds the quads and, at the target
# utilization, the top's cells and SRAMs
source [file join [file dirname [info script]] netlist_util.tcl]
source [file join [file dirname [info script]] top_plan.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

lassign [master_size $::env(QUAD_MASTER)] quad_width quad_height
lassign [master_size $::env(SRAM_MASTER)] sram_width sram_height
set quads [llength [instances_of $::env(QUAD_MASTER)]]
set srams [llength [instances_of $::env(SRAM_MASTER)]]

# the top's own cells, each flop at its scan twin's size
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set area [master_area_um2 $master]
  set cell_area [expr { $cell_area + $area }]
  set twin [[ord::get_db] findMaster [scan_twin_name [$master getName]]]
  if { $twin ne "NULL" } {
    set scan_area [expr { $scan_area + [master_area_um2 $twin] - $area }]
  }
}

# The target counts the top's cells and SRAMs over the core less the quads.
set own [expr { ($cell_area + $scan_area) * (1.0 + $::env(GROWTH_ALLOWANCE) / 100.0) \
  + $srams * $sram_width * $sram_height }]
set quad_area [expr { $quads * $quad_width * $quad_height }]
set area [expr { $quad_area + $own / ($::env(UTILIZATION_TARGET) / 100.0 - [tap_share]) }]

# Height from the aspect ratio, but never less than the quad column with its
# channels and a margin at each end for the edge logic.
set height [expr { sqrt($area * $::env(DIE_ASPECT)) }]
set column [expr { $quads * $quad_height + ($quads - 1) * $::env(QUAD_CHANNEL) \
  + 2 * $::env(EDGE_MARGIN) }]
set height [expr { max($height, $column) }]

# Width from the area, but never less than the strip, a quad, the SRAM
# columns and their pin channels.
set lanes [expr { $srams / $quads }]
lassign [sram_grid $lanes] sram_rows columns
set channels [expr { 2 * (($columns + 1) / 2) }]
set least [expr { $::env(STRIP_WIDTH) + $quad_width + $channels * $::env(PIN_CHANNEL) \
  + $columns * $sram_width + 2.16 }]
set width [expr { max($area / $height, $least) }]

set row_height 0.27
set site_width 0.054
set core_height [expr { int(ceil($height / $row_height / 2.0)) * 2 * $row_height }]
set core_width [expr { int(ceil($width / $site_width)) * $site_width }]
set margin $::env(CORE_MARGIN_UM)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] \
  [expr { $margin + $core_height }]]

utl::report [format "Top floorplan: %d quads of %.2f x %.2f um, %d SRAMs, own cells %.1f um2\
(+%.1f scan), core %.2f x %.2f um (%.2f:1), utilization %.1f%% at the allowance" \
  $quads $quad_width $quad_height $srams $cell_area $scan_area $core_width $core_height \
  [expr { $core_height / $core_width }] \
  [expr { 100.0 * $own / ($core_width * $core_height - $quad_area) }]]
