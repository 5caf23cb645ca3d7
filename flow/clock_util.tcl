# Procedures of the clock tree stage

# Clock net of the built tree nearest to an instance, among those that drive
# register clock pins in the polarity of the root net; the root net itself
# where the tree reaches no register.
proc tree_leaf_net { root inst } {
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best $root
  set best_distance ""
  set pending [list [list $root 0]]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending end] net inverted
    set pending [lrange $pending 0 end-1]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set drives_register 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set name [[$load getMaster] getName]
      if { [regexp {^(BUF|INV|CLKBUF|HB)} $name] } {
        set out [$load findITerm Y]
        if { $out ne "NULL" && [$out getNet] ne "NULL" } {
          lappend pending [list [$out getNet] [expr { $inverted ^ [string match INV* $name] }]]
        }
      } elseif { [regexp {^(DFF|SDF)} $name] } {
        set drives_register 1
      }
    }
    if { !$drives_register || $inverted } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $best_distance eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Inversions between a clock net and the first cell back toward its source
# that is no buffer or inverter, and the buffers and inverters passed
proc clock_polarity { net } {
  set inverted 0
  set chain {}
  while { [set driver [$net getFirstOutput]] ne "NULL" } {
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if { ![regexp {^(BUF|INV)} $name] } {
      break
    }
    set inverted [expr { $inverted ^ [string match INV* $name] }]
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list $inverted $chain]
}

# Removes the cells of the list that no longer drive anything
proc remove_unloaded { insts } {
  set removed 0
  foreach inst [lsort -unique $insts] {
    set net [[$inst findITerm Y] getNet]
    if { $net ne "NULL" && [llength [$net getITerms]] > 1 } {
      continue
    }
    odb::dbInst_destroy $inst
    if { $net ne "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  return $removed
}

# Insertion and skew of each clock at both corners
proc report_clock_tree_summary { } {
  foreach corner { slow fast } {
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
  }
}

# Earliest clock latency at the pins over all corners, early derates
# included: the arrival of each clock edge less its time in the waveform
proc earliest_latency { pins rise fall } {
  set earliest ""
  foreach pin $pins {
    foreach edge { rise fall } {
      set latency [expr { [get_property $pin arrival_min_$edge] - [set $edge] }]
      if { $earliest eq "" || $latency < $earliest } {
        set earliest $latency
      }
    }
  }
  return $earliest
}

# Buffers between a clock port and its tree until the earliest latency at
# the pins reaches the floor. The tree builder takes no target for
# insertion, and a delay at the root moves every sink alike, so the skew
# stays as built.
proc delay_clock_root { port_name pins floor buffer_cell } {
  lassign [[lindex [get_clocks $port_name] 0] waveform] rise fall
  for { set count 0 } { $count < 16 } { incr count } {
    estimate_parasitics -placement
    if { [earliest_latency $pins $rise $fall] >= $floor } {
      break
    }
    set net [get_name [get_nets -of_objects [get_ports $port_name]]]
    keep_cell [insert_buffer -buffer_cell $buffer_cell -net $net \
      -buffer_name clock_delay -net_name clock_delay]
  }
  utl::report [format "Clock root of %s: %d delay buffers, earliest latency at %d pins %.1f ps" \
    $port_name $count [llength $pins] [earliest_latency $pins $rise $fall]]
}

# Net behind a clock port's root mux, where the clock's own tree begins;
# the port's buffer is passed
proc clock_root_net { port_name } {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
            return [$output getNet]
          }
          set next [$output getNet]
        }
      }
    }
    if { $next eq "NULL" } {
      break
    }
    set net $next
  }
  utl::error FLW 950 "The clock port $port_name drives no root cell."
}

# The quad's own insertion, as its timing model gives it for a sharp edge
proc block_clock_latency { liberty pin_name } {
  set file [open $liberty]
  set text [read $file]
  close $file
  set at [string first "pin(\"$pin_name\")" $text]
  set at [string first "max_clock_tree_path" $text $at]
  if { $at < 0 || ![regexp -start $at {cell_rise[^\"]*\"([0-9.]+)} $text -> latency] } {
    utl::error FLW 951 "$liberty gives no clock tree path for $pin_name."
  }
  return $latency
}

# Late latency of a clock's rising edge at a pin at one corner
proc pin_latency { clock_name pin { scene slow } } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return ""
  }
  return $late
}

# Mean late latency of a clock at its sinks at one corner, from up to
# 200 of them: registers, and the quads with their own insertion added; the
# SRAMs are left out
proc mean_sink_latency { clock_name { scene slow } } {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if { $master ne $::env(SRAM_MASTER) } {
      lappend pins [list $pin $master]
    }
  }
  set stride [expr { max(1, [llength $pins] / 200) }]
  set total 0.0
  set count 0
  for { set index 0 } { $index < [llength $pins] } { incr index $stride } {
    lassign [lindex $pins $index] pin master
    set latency [pin_latency $clock_name $pin $scene]
    if { $latency eq "" } {
      continue
    }
    if { $master eq $::env(QUAD_MASTER) } {
      set latency [expr { $latency + $::quad_latency }]
    }
    set total [expr { $total + $latency }]
    incr count
  }
  return [expr { $count ? $total / $count : 0.0 }]
}

# Every functional tree to one common insertion: buffers behind the root
# mux of each faster tree until it is within the tolerance of the slowest
proc match_clock_roots { clocks tolerance buffer_cell } {
  estimate_parasitics -placement
  set target 0.0
  foreach clock $clocks {
    set target [expr { max($target, [mean_sink_latency $clock]) }]
  }
  foreach clock $clocks {
    set added 0
    while { $added < 12 && [mean_sink_latency $clock] < $target - $tolerance } {
      set root [clock_root_net $clock]
      keep_cell [insert_buffer -buffer_cell $buffer_cell -net [$root getName] \
        -buffer_name ${clock}_delay -net_name ${clock}_delay]
      incr added
      estimate_parasitics -placement
    }
    utl::report [format "Clock root of %s: %d delay buffers, mean insertion %.1f ps (target %.1f)" \
      $clock $added [mean_sink_latency $clock] $target]
  }
}

# Mean latency of each root clock's sinks below its mux, by the mux's scan
# clock pin (B1), for the scan trunk to aim at the sinks; ADJUST adds ps
# by clock for the routes to come
proc below_mux_latencies { clocks { scene slow } { adjust {} } } {
  estimate_parasitics -placement
  set below [dict create]
  foreach clock $clocks {
    foreach iterm [[clock_root_net $clock] getITerms] {
      if { [$iterm isOutputSignal] } {
        set mux [$iterm getInst]
      }
    }
    set at_mux [pin_latency $clock "[$mux getName]/Y" $scene]
    set extra [expr { [dict exists $adjust $clock] ? [dict get $adjust $clock] : 0.0 }]
    dict set below "[$mux getName]/B1" [expr { [mean_sink_latency $clock $scene] - $at_mux + $extra }]
  }
  return $below
}

# Database instance of a cell that insert_buffer returned
proc inserted_instance { buffer } {
  if { [catch { get_full_name $buffer } name] } {
    set name $buffer
  }
  return [[ord::get_db_block] findInst $name]
}

# Keeps a cell that the flow put in on purpose, inside a fence where its
# place lies in one; the trunk's cells are kept from changes only once it
# is whole, because a buffer can't go in front of a kept cell.
proc keep_cell { buffer { touch 0 } } {
  set inst [inserted_instance $buffer]
  if { $touch } {
    lappend ::trunk_cells $inst
  } else {
    $inst setDoNotTouch 1
  }
  lassign [$inst getLocation] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        $region addInst $inst
        return $inst
      }
    }
  }
  return $inst
}

# Repeaters from a root place to a pin, one every step along an L-shaped
# way: upright first where the pin lies in the root's column, else across
# first. Returns the input pin of the first repeater.
proc repeater_chain { root_x root_y pin_name step cell } {
  set inst [[ord::get_db_block] findInst [get_full_name [get_property [get_pins $pin_name] instance]]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set x [expr { $x / double($dbu) }]
  set y [expr { $y / double($dbu) }]
  if { abs($x - $root_x) < 10.0 } {
    set corner [list $root_x $y]
  } else {
    set corner [list $x $root_y]
  }
  set first [expr { abs([lindex $corner 0] - $root_x) + abs([lindex $corner 1] - $root_y) }]
  set length [expr { $first + abs($x - [lindex $corner 0]) + abs($y - [lindex $corner 1]) }]
  set points {}
  for { set along $step } { $along < $length - 10.0 } { set along [expr { $along + $step }] } {
    if { $along <= $first } {
      set share [expr { $first > 0 ? $along / $first : 0 }]
      lappend points [list [expr { $root_x + $share * ([lindex $corner 0] - $root_x) }] \
        [expr { $root_y + $share * ([lindex $corner 1] - $root_y) }]]
    } else {
      set share [expr { ($along - $first) / ($length - $first) }]
      lappend points [list [expr { [lindex $corner 0] + $share * ($x - [lindex $corner 0]) }] \
        [expr { [lindex $corner 1] + $share * ($y - [lindex $corner 1]) }]]
    }
  }
  set load $pin_name
  foreach point [lreverse $points] {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $load] -location $point \
      -buffer_name scan_trunk -net_name scan_trunk]
    set load "[[keep_cell $buffer 1] getName]/A"
  }
  return $load
}

# Scan clock trunk: repeater chains from a root buffer at the port to each
# root mux, then delay buffers in front of the nearer muxes until every mux
# input is reached within the tolerance of the latest. The scan clock is
# held at 0 in function, so a probe clock on its port times the trunk.
proc build_scan_trunk { port_name scene tolerance step root_cell repeater_cell delay_cell { below {} } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::trunk_cells {}
  set port [$block findBTerm $port_name]
  set box [$port getBBox]
  set root_x [expr { [$box xMax] / double($dbu) + 2.0 }]
  set root_y [expr { [$box yMin] / double($dbu) }]
  set pins {}
  foreach iterm [[$port getNet] getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach pin $pins {
    repeater_chain $root_x $root_y $pin $step $repeater_cell
  }
  keep_cell [insert_buffer -buffer_cell $root_cell -net [[$port getNet] getName] \
    -location [list $root_x $root_y] -buffer_name scan_trunk_root -net_name scan_trunk_root] 1

  [$port getNet] setSigType CLOCK
  foreach inst $::trunk_cells {
    [[$inst findITerm Y] getNet] setSigType CLOCK
  }
  unset_case_analysis [get_ports $port_name]
  create_clock -name scan_trunk_probe -period 10000 [get_ports $port_name]
  set_propagated_clock [get_clocks scan_trunk_probe]

  # Each leg aims at one sink arrival: a mux pin's target is the latest leg
  # as built plus that leg's mean latency below its mux (BELOW, by pin),
  # less its own. The targets are fixed before any delay goes in. Taken
  # afresh each round, the latest leg climbed: a padded leg that overshot
  # became the new latest and every other leg was padded again, which took
  # the trunk from about 130 ps to 230 ps at SS.
  estimate_parasitics -placement
  set latest 0.0
  foreach pin $pins {
    set offset [expr { [dict exists $below $pin] ? [dict get $below $pin] : 0.0 }]
    set latest [expr { max($latest, [pin_latency scan_trunk_probe $pin $scene] + $offset) }]
    utl::report [format "Scan trunk: %s at %.1f ps as built, %.1f ps below its mux (%s)" $pin \
      [pin_latency scan_trunk_probe $pin $scene] $offset $scene]
  }
  set target [dict create]
  foreach pin $pins {
    dict set target $pin [expr { $latest - ([dict exists $below $pin] ? [dict get $below $pin] : 0.0) }]
  }
  for { set round 0 } { $round < 10 } { incr round } {
    set added 0
    foreach pin $pins {
      if { [pin_latency scan_trunk_probe $pin $scene] < [dict get $target $pin] - $tolerance } {
        set inst [[ord::get_db_block] findInst [get_full_name [get_property [get_pins $pin] instance]]]
        lassign [$inst getLocation] x y
        keep_cell [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
          -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
          -buffer_name scan_trunk_delay -net_name scan_trunk_delay] 1
        incr added
      }
    }
    if { $added == 0 } {
      break
    }
    estimate_parasitics -placement
  }
  foreach pin $pins {
    utl::report [format "Scan trunk: %s at %.1f ps (target %.1f, %s)" $pin \
      [pin_latency scan_trunk_probe $pin $scene] [dict get $target $pin] $scene]
  }
  # The trunk is routed and estimated as a clock.
  [$port getNet] setSigType CLOCK
  foreach inst $::trunk_cells {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setSigType CLOCK
  }
  delete_clock [get_clocks scan_trunk_probe]
  set_case_analysis 0 [get_ports $port_name]
}

# Nets of the tree from a root net down to one of its nets, through the
# buffers and inverters between them
proc clock_net_path { root net } {
  set path [list $net]
  while { $net ne $root } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [set input [[$driver getInst] findITerm A]] eq "NULL" \
           || [$input getNet] eq "NULL" || [llength $path] > 40 } {
      utl::error FLW 952 "Clock net [[lindex $path end] getName] does not lead up to [$root getName]."
    }
    set net [$input getNet]
    set path [linsert $path 0 $net]
  }
  return $path
}

# Tap nets for the SRAM clock pins (entries: instance, pin, clock,
# inverted). Each SRAM's way down to the leaf nearest to it passes a net at
# the given depth below its clock's root net; the SRAMs that meet there get
# cells of their own on that net, a buffer or an inverter, each for as many
# SRAMs in a row as its pin limit allows, placed halfway between the net's
# driver and its SRAMs, so that the long wire is cut in two. setting: depth,
# most pins on a tap net (the cell's output counted), most slew there (ps),
# tap cell. Returns each pin's tap net and whether it is inverted.
proc sram_clock_taps { pins setting } {
  lassign $setting depth max_pins max_slew cell
  set block [ord::get_db_block]
  set groups [dict create]
  set nets [dict create]
  set index 0
  foreach entry $pins {
    lassign $entry inst_name pin clock inverted
    set inst [$block findInst $inst_name]
    set root [clock_root_net $clock]
    set path [clock_net_path $root [tree_leaf_net $root $inst]]
    set net [lindex $path [expr { min($depth, [llength $path] - 1) }]]
    set box [[$inst findITerm $pin] getBBox]
    dict set nets [$net getName] $net
    dict lappend groups [$net getName] [list $index [$box xMin] [$box yMin]]
    incr index
  }

  set taps [lrepeat [llength $pins] ""]
  set size [expr { $max_pins - 1 }]
  set inverting [string match INV* $cell]
  set count 0
  dict for { name members } $groups {
    set members [lsort -integer -index 2 $members]
    for { set first 0 } { $first < [llength $members] } { incr first $size } {
      set group [lrange $members $first [expr { $first + $size - 1 }]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] sram_clock_tap_[incr count]]
      set net [odb::dbNet_create $block sram_clock_branch_$count]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [dict get $nets $name]
      [$buffer findITerm Y] connect $net
      lassign [[[dict get $nets $name] getFirstOutput] getAvgXY] found x y
      foreach member $group {
        set x [expr { $x + [lindex $member 1] / double([llength $group]) }]
        set y [expr { $y + [lindex $member 2] / double([llength $group]) }]
      }
      $buffer setLocation [expr { round($x / 2) }] [expr { round($y / 2) }]
      $buffer setPlacementStatus PLACED
      foreach member $group {
        lset taps [lindex $member 0] [list $net $inverting]
      }
      utl::report "SRAM clock tap [$net getName]: [llength $group] SRAMs, from $name at depth $depth"
    }
  }
  return $taps
}

# Each SRAM tap net within the pin and slew limits of its setting, the
# slew the worst at any of its pins on placement estimates; the step fails
# otherwise
proc check_sram_clock_taps { taps setting } {
  lassign $setting depth max_pins max_slew
  estimate_parasitics -placement
  set failed 0
  foreach net [lsort -unique [lmap tap $taps { lindex $tap 0 }]] {
    set pins [llength [$net getITerms]]
    set slew 0.0
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [expr { max($slew, [get_property [get_pins $name] slew_max]) }]
    }
    utl::report [format "SRAM clock tap %s: %d pins, slew %.1f ps (limits %d, %.1f)" \
      [$net getName] $pins $slew $max_pins $max_slew]
    if { $pins > $max_pins || $slew > $max_slew } {
      set failed 1
    }
  }
  if { $failed } {
    utl::error FLW 953 "An SRAM clock tap is over its pin or slew limit."
  }
}

# Cells that only invert a static mode pin for one gate (the selects of the
# clock muxes and reset synchronizers) go beside that gate, once the tree
# stage has moved the root muxes: their outputs are constant too, so no
# repair sees them, and one that stayed 112 um from its mux had 0.42 ns of
# slew (top 34).
proc place_static_inverters { port_name } {
  set moved 0
  set nets [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || [$inst isFixed] } {
          continue
        }
        set master [[$inst getMaster] getName]
        if { [regexp {^(BUF|HB)} $master] } {
          lappend next [[$inst getFirstOutput] getNet]
        } elseif { [regexp {^INV} $master] && [$inst getFirstOutput] ne "NULL" } {
          set loads {}
          foreach load [[[$inst getFirstOutput] getNet] getITerms] {
            if { [$load isInputSignal] } {
              lappend loads $load
            }
          }
          if { [llength $loads] == 1 } {
            lassign [[[lindex $loads 0] getInst] getLocation] x y
            $inst setLocation $x $y
            incr moved
          }
        }
      }
    }
    set nets $next
  }
  utl::report "Static pin $port_name: $moved single-load inverters moved beside their loads."
}
