# Fences of the top: the west strip for the AFE input buffers and the quad
# clock muxes, so each sample crosses the strip straight into its quad, and
# the frame-memory stages at the north and south edges
source [file join [file dirname [info script]] top_plan.tcl]
source [file join [file dirname [info script]] netlist_util.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set plan [top_plan]

set members [dict create]

# AFE input buffers: the loads of the afe ports
foreach bterm [$block getBTerms] {
  if { [regexp {^afe[0-9]+_data} [$bterm getName]] } {
    foreach iterm [[$bterm getNet] getITerms] {
      if { ![[[$iterm getInst] getMaster] isBlock] } {
        dict set members [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
}

# clock muxes: every cell between a quad's clock pin and the ports
foreach quad [instances_of $::env(QUAD_MASTER)] {
  set pending [list [[$quad findITerm qclk] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      if { [dict exists $members [$inst getName]] || [[$inst getMaster] isBlock] } {
        continue
      }
      dict set members [$inst getName] $inst
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend pending [$input getNet]
        }
      }
    }
  }
}

proc fence { name box insts } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  foreach inst $insts {
    $region addInst $inst
  }
  utl::report [format "Fence %s: %.2f x %.2f um, %d cells" $name [expr { $x1 - $x0 }] \
    [expr { $y1 - $y0 }] [llength $insts]]
}

fence west_strip [dict get $plan strip] [dict values $members]

# Frame-memory stages: each in a band along its edge, east of the strip, as
# deep as twice the stage's area needs. Each long wire between them then has
# the whole mclk cycle.
lassign [dict get $plan core] lx ly ux uy
set left [lindex [dict get $plan strip] 2]
set first {}
set second {}
foreach inst [$block getInsts] {
  # data registers alone; the reset synchronizer stays where its loads pull it
  if { [scan_twin_name [[$inst getMaster] getName]] eq "" } {
    continue
  }
  if { [near_port [[$inst findITerm D] getNet] fm_rdata_in* 0] } {
    lappend first $inst
  } elseif { [$inst findITerm QN] ne "NULL" && [near_port [[$inst findITerm QN] getNet] fm_rdata_out* 1] } {
    lappend second $inst
  }
}
foreach { name insts edge } [list frame_memory_in $first north frame_memory_out $second south] {
  set area 0.0
  foreach inst $insts {
    set area [expr { $area + [master_area_um2 [$inst getMaster]] }]
  }
  set depth [expr { max(4, ceil(2.0 * $area / ($ux - $left) / 0.27)) * 0.27 }]
  if { $depth > $::env(EDGE_MARGIN) } {
    utl::error FLW 945 "The $name stage needs a band of $depth um, over the edge margin."
  }
  if { $edge eq "north" } {
    fence $name [list $left [expr { $uy - $depth }] $ux $uy] $insts
  } else {
    fence $name [list $left $ly $ux [expr { $ly + $depth }]] $insts
  }
}

# Channels between the quads carry the top's east-west wires and the quads'
# pin escapes at their east mouths; cells placed there overflowed the global
# routes, so the placer keeps out of them. The blockage is soft, because the
# channels' taps stand in it.
set quad_places [dict get $plan quad_places]
lassign [dict get $plan quad_size] quad_width quad_height
for { set q 1 } { $q < [llength $quad_places] } { incr q } {
  lassign [lindex $quad_places [expr { $q - 1 }]] x0 north_y
  lassign [lindex $quad_places $q] x1 south_y
  set box [list $x0 [expr { $south_y + $quad_height }] [expr { $x0 + $quad_width }] $north_y]
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box { expr { round($value * $dbu) } }]]
  $blockage setSoft
  utl::report [format "Channel %d: %.2f um, kept free of cells" $q [expr { $north_y - $south_y - $quad_height }]]
}
