# Top pins: each quad's AFE samples, clock and reset west and level with
# the quad's own pins, tclk west at mid height, pixels east, the frame-memory
# bus north in and south out, registers, link lines and test ports south
source [file join [file dirname [info script]] pin_util.tcl]
source [file join [file dirname [info script]] top_plan.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set plan [top_plan]
lassign [dict get $plan core] lx ly ux uy
lassign [dict get $plan quad_size] quad_width quad_height
set die [$block getDieArea]
set die_lx [expr { [$die xMin] / double($dbu) }]

# pin centre of a port of the quad's master, in the quad's own frame
proc quad_pin_y { name } {
  set master [[ord::get_db] findMaster $::env(QUAD_MASTER)]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set mterm [$master findMTerm $name]
  if { $mterm eq "NULL" } {
    utl::error FLW 941 "The quad has no pin $name."
  }
  set box [$mterm getBBox]
  return [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
}

# west: each quad's ports straight across the strip from the quad's pins
set q 0
foreach place [dict get $plan quad_places] {
  lassign $place quad_x quad_y
  set pairs [list qclk$q qclk qrst${q}_n qrst_n]
  set bits [bus_bits afe${q}_data]
  for { set k 0 } { $k < [llength $bits] } { incr k } {
    lappend pairs [lindex $bits $k] "afe_data\[$k\]"
  }
  foreach { port quad_port } $pairs {
    place_pin -pin_name $port -layer M4 -force_to_die_boundary \
      -location [list $die_lx [expr { $quad_y + [quad_pin_y $quad_port] }]]
  }
  incr q
}

# tclk at mid height, in the channel between the middle quads, so that its
# trunk to the seven root muxes is balanced
set middle [expr { ($ly + $uy) / 2.0 }]
set quad_places [dict get $plan quad_places]
set half [expr { [llength $quad_places] / 2 }]
set channel_y [expr { ([lindex $quad_places [expr { $half - 1 }] 1] \
  + [lindex $quad_places $half 1] + $quad_height) / 2.0 }]
place_pin -pin_name tclk -layer M4 -force_to_die_boundary -location [list $die_lx $channel_y]

# east: pixel output and its clock, centred on the die's height
set east [concat [bus_bits pix_data] [bus_bits pix_ctrl] [bus_bits pix_valid] \
  [bus_bits cclk] [bus_bits crst_n]]
set span [expr { [llength $east] * 0.144 }]
place_pin_groups east M4 [expr { $middle - $span / 2 }] [expr { $middle + $span / 2 }] [list $east]

# North and south: the frame-memory bus over the top's own region east of
# the quads, bit for bit above each other, so it runs straight down.
set region_x [expr { [lindex [lindex [dict get $plan quad_places] 0] 0] + $quad_width + 1.08 }]
place_pin_groups north M5 $region_x $ux [list [concat [bus_bits mclk] [bus_bits mrst_n] \
  [bus_bits fm_rdata_in]]]
place_pin_groups south M5 $region_x $ux [list [concat [bus_bits fm_rdata_out]]]

# South, west of the bus: scan and test ports, link lines, then the
# registers next to the top's region, where the register block sits.
set axi {}
foreach name { axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb
  axi_bvalid axi_bready axi_bresp axi_arvalid axi_arready axi_araddr axi_rvalid axi_rready
  axi_rdata axi_rresp irq aclk aresetn } {
  set axi [concat $axi [bus_bits $name]]
}
set link [concat [bus_bits lockn] [bus_bits htpdn] [bus_bits lockn_in]]
set test [concat [bus_bits test_mode] [bus_bits scan_en] [bus_bits scan_in] [bus_bits scan_out]]
place_pin_groups south M5 [expr { $lx + 1.08 }] [expr { $region_x - 1.08 }] [list $test $link $axi]

# every port must have a place
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] in { NONE UNPLACED } } {
    utl::error FLW 942 "Port [$bterm getName] has no place."
  }
}

# Port buffers now, so that the AFE inputs' can be fenced into the strip.
# Those are kept through the placer's buffer removal; the flow buffers the
# other ports again after it.
buffer_ports
foreach bterm [$block getBTerms] {
  if { ![regexp {^afe[0-9]+_data} [$bterm getName]] } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}
