# Damage to a placed quad, for the floorplan check to find: an AFE pin moved
# to the east edge, the flow's top routing layer raised to M7 and a fifth of
# the cells removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set pin [lindex [[$block findBTerm {afe_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set height [expr { [$box yMax] - [$box yMin] }]
set width [expr { [$box xMax] - [$box xMin] }]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr { [$die xMax] - $width }] [$box yMin] [$die xMax] [expr { [$box yMin] + $height }]

dict set ::settings MAX_ROUTING_LAYER M7

# A fifth of the logic cells taken out, as if the core were far too large
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE" && ![$master isBlock] && [incr count] % 5 == 0 } {
    odb::dbInst_destroy $inst
  }
}
