# Damage to a placed top, for the floorplan check to find: an east-column
# SRAM turned R0 so its pins face the other SRAM's back, a pixel pin moved
# to the west edge, a cell moved into the west strip, the flow's top
# routing layer raised to M8, and the flops of tests/cases/flop_clock_bad.tcl
# without their clocks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_64x64" && [$inst getOrient] eq "MY" } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

set pin [lindex [[$block findBTerm pix_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set height [expr { [$box yMax] - [$box yMin] }]
set width [expr { [$box xMax] - [$box xMin] }]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [expr { 100 * $dbu }] $width [expr { 100 * $dbu + $height }]

foreach inst [$block getInsts] {
  if { [regexp {^NAND2} [[$inst getMaster] getName]] && [$inst getRegion] eq "NULL" } {
    $inst setLocation [expr { 2 * $dbu }] [expr { 150 * $dbu }]
    break
  }
}

dict set ::settings MAX_ROUTING_LAYER M8

source [file join [file dirname [info script]] flop_clock_bad.tcl]
