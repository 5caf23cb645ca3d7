# Damage to a layout for the cell share check to find: hold buffers named as
# the repair names them, and delay cells under other names, until they are
# 12% of the cell area, and 45% of the logic cells turned SLVT.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set logic {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  lappend logic $inst
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# 45% of the cells to their SLVT twins
set wanted [expr { int(0.45 * [llength $logic]) }]
set swapped 0
foreach inst $logic {
  if { $swapped >= $wanted } {
    break
  }
  set name [[$inst getMaster] getName]
  if { [regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem] } {
    $inst swapMaster [$db findMaster "${stem}SL"]
    incr swapped
  }
}

# unconnected buffers and delay cells, 12% of the original cell area
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set delay [$db findMaster HB4xp67_ASAP7_75t_R]
set added 0.0
set count 0
while { $added < 0.12 * $area } {
  if { $count % 2 == 0 } {
    set master $buffer
    set name "hold[expr { 900000 + $count }]"
  } else {
    set master $delay
    set name "delay_damage_$count"
  }
  odb::dbInst_create $block $master $name
  set added [expr { $added + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  incr count
}
puts "damage: $swapped cells turned SLVT, $count hold buffers and delay cells added"
