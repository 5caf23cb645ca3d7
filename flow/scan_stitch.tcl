# Scan stitch by place: one clock to a chain, falling-edge flops first,
# and no chain that ends on a flop fed from a port or another clock
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] netlist_util.tcl]
load_design 3_3_place_gp_unstitched.odb 2_floorplan.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set chains {}
set clock_ports {}
foreach { index clock } $::env(SCAN_CHAINS) {
  lappend chains [list $index $clock]
  lappend clock_ports $clock
}
set clock_ports [lsort -unique $clock_ports]
set scan_clock [expr { [info exists ::env(SCAN_CLOCK)] ? $::env(SCAN_CLOCK) : "" }]

# scan flops by clock
set by_clock [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop [[$inst getMaster] getName]] } {
    continue
  }
  set domain [flop_domain $inst $clock_ports $scan_clock]
  if { [llength $domain] != 1 } {
    lappend unclocked "[$inst getName] ($domain)"
    continue
  }
  dict lappend by_clock $domain $inst
}
if { [llength $unclocked] > 0 } {
  utl::error FLW 920 "[llength $unclocked] scan flops have no single clock of SCAN_CHAINS,\
    such as [lrange $unclocked 0 4]."
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Serpentine through strips of 5.4 um from north to south, so that
# neighbours in the chain are neighbours on the die.
proc serpentine { insts } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set strip [expr { int(5.4 * $dbu) }]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr { -($y / $strip) }]
    set along [expr { $row % 2 == 0 ? $x : -$x }]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# net on a port, through the buffers that the flow put at the port
proc port_inner_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 921 "The design has no port $name."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set input [expr { [$bterm getIoType] eq "INPUT" }]
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
        continue
      }
      if { $input && [$iterm isInputSignal] } {
        set next [[$inst findITerm Y] getNet]
      } elseif { !$input && [$iterm isOutputSignal] } {
        set next [[$inst findITerm A] getNet]
      }
    }
    if { $next eq "" || $next eq "NULL" } {
      return $net
    }
    set net $next
  }
}

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# flops of each clock dealt out to its chains in bands from north to south
set assigned [dict create]
dict for { clock insts } $by_clock {
  set mine {}
  foreach chain $chains {
    if { [lindex $chain 1] eq $clock } {
      lappend mine [lindex $chain 0]
    }
  }
  if { [llength $mine] == 0 } {
    utl::error FLW 922 "[llength $insts] scan flops on $clock, which has no chain."
  }
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend keyed [list [expr { -$y }] $x $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set count [llength $sorted]
  set parts [llength $mine]
  for { set part 0 } { $part < $parts } { incr part } {
    set first [expr { $part * $count / $parts }]
    set last [expr { ($part + 1) * $count / $parts - 1 }]
    set members {}
    foreach entry [lrange $sorted $first $last] {
      lappend members [lindex $entry 2]
    }
    dict set assigned [lindex $mine $part] $members
  }
}

set buffer [$db findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index clock
  set members [expr { [dict exists $assigned $index] ? [dict get $assigned $index] : {} }]
  if { [llength $members] < 2 } {
    utl::error FLW 923 "Chain $index on $clock would hold [llength $members] flops."
  }

  # falling-edge flops lead, so no bit passes two flops on one clock pulse
  set falling {}
  set rising {}
  foreach inst $members {
    if { [is_falling_flop [[$inst getMaster] getName]] } {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set order [concat [serpentine $falling] [serpentine $rising]]

  # The last flop must not take its data straight from a port or another
  # clock; the nearest flop in the chain's tail that does not trades places
  # with it.
  set end [expr { [llength $order] - 1 }]
  set found -1
  for { set k $end } { $k >= 0 && $k >= $end - 200 } { incr k -1 } {
    set candidate [lindex $order $k]
    if { [is_falling_flop [[$candidate getMaster] getName]] && [llength $rising] > 0 } {
      break
    }
    if { [takes_own_clock_only $candidate $clock $clock_ports $scan_clock 3] } {
      set found $k
      break
    }
  }
  if { $found < 0 } {
    utl::error FLW 924 "Chain $index has no flop near its end that takes data from $clock alone."
  }
  if { $found != $end } {
    set swap [lindex $order $found]
    set order [lreplace $order $found $found [lindex $order $end]]
    set order [lreplace $order $end $end $swap]
  }

  # scan_in to the first flop
  set source [port_inner_net "scan_in\[$index\]"]
  foreach iterm [$source getITerms] {
    if { [$iterm isInputSignal] } {
      utl::error FLW 925 "scan_in\[$index\] already drives [[$iterm getInst] getName]."
    }
  }
  set length 0
  set previous ""
  foreach inst $order {
    [$inst findITerm SI] connect $source
    if { $previous ne "" } {
      lassign [centre $previous] x0 y0
      lassign [centre $inst] x1 y1
      set length [expr { $length + abs($x1 - $x0) + abs($y1 - $y0) }]
    }
    set source [output_net $inst]
    set previous $inst
  }

  # last flop to scan_out, through a buffer in place of the tie cell
  set sink [port_inner_net "scan_out\[$index\]"]
  foreach iterm [$sink getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie [$iterm getInst]
      if { ![regexp {^TIE} [[$tie getMaster] getName]] } {
        utl::error FLW 926 "scan_out\[$index\] is driven by [$tie getName], not by a tie cell."
      }
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
  }
  set driver [odb::dbInst_create $block $buffer "scan_out_${index}_driver"]
  [$driver findITerm A] connect $source
  [$driver findITerm Y] connect $sink
  lassign [centre $previous] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED

  puts $report "chain $index $clock [llength $falling] falling [llength $rising] rising [join [lmap inst $order { $inst getName }]]"
  utl::report [format "Scan chain %d on %s: %d flops (%d falling-edge), %.0f um, ends on %s" \
    $index $clock [llength $order] [llength $falling] [expr { double($length) / $dbu }] \
    [$previous getName]]
}
close $report
global_connect

orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
