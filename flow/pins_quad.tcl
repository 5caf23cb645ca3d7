# Quad pins: AFE samples west, SRAM write side, lock and handshakes east,
# each lane's pins level with its band (lane 0 to the north)
source [file join [file dirname [info script]] pin_util.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set low [expr { [$core yMin] / double($dbu) }]
set high [expr { [$core yMax] / double($dbu) }]
set lanes [llength [bus_bits wr_en]]

# Clock, reset and the quad's shared ports sit at mid height, between the
# two middle lanes, so the clock tree starts at the centre.
set middle [expr { $lanes / 2 }]

# west: samples
set west {}
for { set lane 0 } { $lane < $lanes } { incr lane } {
  if { $lane == $middle } {
    lappend west [list qclk qrst_n]
  }
  lappend west [lane_bits afe_data $lane $lanes]
}
place_pin_groups west M4 $low $high $west

# east: write side, lock state and status in lane order
set shared [concat [bus_bits cfg_req] [bus_bits cfg_data] [bus_bits cfg_ack] [bus_bits cfg_want] \
  [bus_bits stat_req] [bus_bits stat_ack] [bus_bits test_mode] [bus_bits scan_en] \
  [bus_bits scan_in] [bus_bits scan_out]]
set east {}
for { set lane 0 } { $lane < $lanes } { incr lane } {
  if { $lane == $middle } {
    lappend east $shared
  }
  set group {}
  foreach bus { wr_en wr_addr wr_data wr_gray lane_bit_lock lane_word_lock stat_data } {
    set group [concat $group [lane_bits $bus $lane $lanes]]
  }
  lappend east $group
}
# M6 as well as M4, since at five lanes M4 alone has too few tracks
place_pin_groups east {M4 M6} $low $high $east

# every port must have a place
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] in { NONE UNPLACED } } {
    utl::error FLW 904 "Port [$bterm getName] has no place."
  }
}
