# Floorplan and scan check of one placed level, run in the open tool on the
# level's DEF: CHECK_LEVEL (quad or top), CHECK_DEF, CHECK_LEFS,
# CHECK_SETTINGS (the flow's settings, a "NAME: value" line each),
# CHECK_STAGE (place or final; place when unset) and optionally CHECK_EDITS,
# a script run on the layout before the checks.
source [file join [file dirname [info script]] .. flow netlist_util.tcl]
source [file join [file dirname [info script]] check_util.tcl]

set level $::env(CHECK_LEVEL)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set settings [dict create]
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] "\n"] {
  if { [regexp {^([A-Z0-9_]+): ?(.*)$} $line -> name value] } {
    dict set settings $name [string trim $value]
  }
}
close $file

if { [info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne "" } {
  source $::env(CHECK_EDITS)
}
set spares [unused_spares]

set passed 0
set failed 0
proc check { ok what } {
  if { $ok } {
    incr ::passed
    puts "PASS $what"
  } else {
    incr ::failed
    puts "FAIL $what"
  }
}

# the specification's figures
set spec [dict create \
  quad [dict create utilization 58 top_layer M6 supply_layer M6] \
  top [dict create utilization 52 top_layer M7 supply_layer M9 aspect {2.5 3.5} \
    channel 12.0 strip {4.0 6.0}]]
set figures [dict get $spec $level]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  return [expr { double($value) / $::dbu }]
}
proc setting { name } {
  if { ![dict exists $::settings $name] } {
    check 0 "the flow's settings give $name"
    return ""
  }
  return [dict get $::settings $name]
}
proc layer_level { name } {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# routing layers
check [expr { [setting MAX_ROUTING_LAYER] eq [dict get $figures top_layer] }] \
  "signals route up to [dict get $figures top_layer] (MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER])"
check [expr { [setting UTILIZATION_TARGET] == [dict get $figures utilization] }] \
  "the floorplan aims at [dict get $figures utilization]% (UTILIZATION_TARGET [setting UTILIZATION_TARGET])"
set top_level [layer_level [dict get $figures top_layer]]
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [$bterm getSigType] in { POWER GROUND } } {
        dict set supply_layers $layer 1
      } elseif { [layer_level $layer] > $top_level } {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check [expr { [llength $high_pins] == 0 }] "no signal pin above [dict get $figures top_layer]\
  [lrange $high_pins 0 3]"
check [expr { [dict keys $supply_layers] eq [list [dict get $figures supply_layer]] }] \
  "supply pins on [dict get $figures supply_layer] alone (found [dict keys $supply_layers])"
set signal_power {}
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    continue
  }
  foreach swire [$net getSWires] {
    lappend signal_power [$net getName]
  }
}
check [expr { [llength $signal_power] == 0 }] "no signal net has special wires [lrange $signal_power 0 3]"

# side of a port's pin, from where it touches the die's edge
proc pin_box { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm eq "NULL" || [llength [$bterm getBPins]] == 0 } {
    return ""
  }
  return [$bterm getBBox]
}
proc pin_side { name } {
  set box [pin_box $name]
  if { $box eq "" } {
    return none
  }
  if { [$box xMin] <= [$::die xMin] } {
    return west
  } elseif { [$box xMax] >= [$::die xMax] } {
    return east
  } elseif { [$box yMax] >= [$::die yMax] } {
    return north
  } elseif { [$box yMin] <= [$::die yMin] } {
    return south
  }
  return inside
}
proc pin_y { name } {
  set box [pin_box $name]
  return [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc pin_x { name } {
  set box [pin_box $name]
  return [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
}
proc ports_like { pattern } {
  set names {}
  foreach bterm [$::block getBTerms] {
    if { [$bterm getSigType] ni { POWER GROUND } && [regexp "^(${pattern})(\\\[|$)" [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return $names
}
proc check_side { pattern side } {
  set names [ports_like $pattern]
  set wrong {}
  foreach name $names {
    if { [pin_side $name] ne $side } {
      lappend wrong "$name ([pin_side $name])"
    }
  }
  check [expr { [llength $names] > 0 && [llength $wrong] == 0 }] \
    "[llength $names] pins of $pattern on the $side edge [lrange $wrong 0 3]"
}

# utilization: cells and taps, and at the top SRAMs, over the core less
# blocks; spare cells count as cells, fillers do not
set cells 0.0
set blocks 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area_um2 $master]
  if { [$master getName] eq "vborx_quad" } {
    set blocks [expr { $blocks + $area }]
  } elseif { [$master getType] ne "CORE_SPACER" } {
    set cells [expr { $cells + $area }]
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * $cells / ($core_area - $blocks) }]
# SLVT share of the standard cells
set count 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && [$master getType] ne "CORE_WELLTAP" } {
    incr count
    incr slvt [string match *_SL [$master getName]]
  }
}
check [expr { $count > 0 && 100.0 * $slvt / $count <= 32.0 }] \
  [format "SLVT is %.1f%% of %d cells, at most 32%%" [expr { $count ? 100.0 * $slvt / $count : 0 }] $count]

# The final layout holds its target within a point. A placed one still
# lacks repair, the clock tree and hold buffers, so its cell area is taken
# forward by the growth to the final layout that earlier runs measured from
# its stage (FINAL_GROWTH, percent a stage), and that figure must hold it.
set target [dict get $figures utilization]
set stage [expr { [info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne "" ? $::env(CHECK_STAGE) : "place" }]
if { $stage eq "final" } {
  set expected $utilization
  set what [format "final utilization %.2f%%" $utilization]
} else {
  set growths [setting FINAL_GROWTH]
  set growth ""
  if { [llength $growths] % 2 == 0 && [dict exists $growths $stage] } {
    set growth [dict get $growths $stage]
  }
  if { ![string is double -strict $growth] } {
    check 0 "FINAL_GROWTH gives the growth after stage $stage"
    set growth 0.0
  }
  set expected [expr { $utilization * (1.0 + $growth / 100.0) }]
  set what [format "placed utilization %.2f%%, %.2f%% with the measured growth of %s%% to the final layout" \
    $utilization $expected $growth]
}
check [expr { abs($expected - $target) <= 1.0 }] "$what, within a point of the $target% target"

# Scan chains, traced from each scan_in through the SI pins to scan_out.
# Buffers and inverters on the way, from repair or at the ports, are passed
# through; a net leads on to the one SI pin or the scan output behind it.
proc chain_step { net index } {
  set found {}
  set pending [list [list $net 0]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq "scan_out\[$index\]" } {
        lappend found end
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI" } {
        lappend found $inst
      } elseif { [regexp {^(BUF|HB|INV)} $master] && $depth < 64 } {
        set out [[$inst findITerm Y] getNet]
        if { $out ne "NULL" } {
          lappend pending [list $out [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $found
}
proc trace_chain { index } {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while { [llength $flops] < 100000 } {
    set found [chain_step $net $index]
    if { [llength $found] != 1 } {
      return [list $flops 0]
    }
    if { $found eq "end" } {
      return [list $flops 1]
    }
    lappend flops $found
    set net [[$found findITerm QN] getNet]
    if { $net eq "NULL" } {
      return [list $flops 0]
    }
  }
  return [list $flops 0]
}

set chains [setting SCAN_CHAINS]
set scan_clock [setting SCAN_CLOCK]
set clock_ports {}
foreach { index clock } $chains {
  lappend clock_ports $clock
}
set clock_ports [lsort -unique $clock_ports]
set on_chain [dict create]
set lengths [dict create]
foreach { index clock } $chains {
  lassign [trace_chain $index] flops closed
  check $closed "chain $index runs from scan_in\[$index\] to scan_out\[$index\] through [llength $flops] flops"
  if { [llength $flops] == 0 } {
    continue
  }
  set foreign {}
  set order_ok 1
  set seen_rising 0
  foreach inst $flops {
    dict set on_chain [$inst getName] $index
    if { [flop_domain $inst $clock_ports $scan_clock] ne [list $clock] } {
      lappend foreign [$inst getName]
    }
    if { [is_falling_flop [[$inst getMaster] getName]] } {
      if { $seen_rising } {
        set order_ok 0
      }
    } else {
      set seen_rising 1
    }
  }
  check [expr { [llength $foreign] == 0 }] "chain $index stays on $clock [lrange $foreign 0 2]"
  check $order_ok "chain $index takes its falling-edge flops first"
  set last [lindex $flops end]
  check [takes_own_clock_only $last $clock $clock_ports $scan_clock 3] \
    "chain $index does not end on a flop fed from a port or another clock ([$last getName])"
  dict lappend lengths $clock [llength $flops]
}

# Unused spare flops stay off the chains. The balance counts the traced
# chains, which hold no unused spare, since a flop on a chain has its SI on
# logic.
# Flops listed as unscanned (UNSCANNED_FILE) stay off them too, and a
# listed flop on a chain fails.
set missing {}
set spare_flops 0
lassign [unscanned_flops] unscanned unknown
check [expr { [llength $unknown] == 0 }] \
  "every flop listed as unscanned is a scan flop of the layout [lrange $unknown 0 2]"
set listed_on_chain {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop [[$inst getMaster] getName]] } {
    continue
  }
  set listed [expr { [lsearch -exact $unscanned [$inst getName]] >= 0 }]
  if { [dict exists $on_chain [$inst getName]] } {
    if { $listed } {
      lappend listed_on_chain [$inst getName]
    }
    continue
  }
  if { [dict exists $spares [$inst getName]] } {
    incr spare_flops
  } elseif { !$listed } {
    lappend missing [$inst getName]
  }
}
check [expr { [llength $missing] == 0 }] \
  "every scan flop is on a chain but the $spare_flops unused spares and the [llength $unscanned] listed\
   unscanned flops ([llength $missing] not) [lrange $missing 0 2]"
check [expr { [llength $listed_on_chain] == 0 }] \
  "no flop listed as unscanned is on a chain [lrange $listed_on_chain 0 2]"
dict for { clock counts } $lengths {
  set spread [expr { [tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] }]
  check [expr { $spread <= 1 }] "the chains on $clock are balanced ($counts)"
}

# driver of an input pin through buffers and inverters: a port or an output pin
proc source_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return $bterm
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        set inst [$driver getInst]
        if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
          return $driver
        }
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

if { $level eq "quad" } {
  check_side afe_data west
  check_side {qclk|qrst_n} west
  check_side {wr_en|wr_addr|wr_data|wr_gray|lane_bit_lock|lane_word_lock} east
  check_side {cfg_req|cfg_data|cfg_ack|cfg_want|stat_req|stat_ack|stat_data} east
  check_side {test_mode|scan_en|scan_in|scan_out} east

  # each lane's pins within its band, lane 0 to the north
  set lanes [llength [ports_like wr_en]]
  set band [expr { [um [$core dy]] / $lanes }]
  foreach bus { afe_data wr_data stat_data } {
    set bits [llength [ports_like $bus]]
    set width [expr { $bits / $lanes }]
    set wrong {}
    for { set k 0 } { $k < $lanes } { incr k } {
      set sum 0.0
      for { set b [expr { $k * $width }] } { $b < ($k + 1) * $width } { incr b } {
        set sum [expr { $sum + [pin_y "$bus\[$b\]"] }]
      }
      set mean [expr { $sum / $width }]
      set top [expr { [um [$core yMax]] - $k * $band }]
      if { $mean > $top || $mean < $top - $band } {
        lappend wrong "lane $k at [format %.1f $mean] um"
      }
    }
    check [expr { [llength $wrong] == 0 }] "$bus pins lie in their lanes' bands $wrong"
  }
}

if { $level eq "top" } {
  set core_lx [um [$core xMin]]
  set core_ly [um [$core yMin]]
  set core_ux [um [$core xMax]]
  set core_uy [um [$core yMax]]
  set aspect [expr { ($core_uy - $core_ly) / ($core_ux - $core_lx) }]
  lassign [dict get $figures aspect] low high
  check [expr { $aspect >= $low && $aspect <= $high }] [format "the core is %.2f:1, about 3:1" $aspect]

  # quads: one column, quad 0 to the north, plain channels
  set quads [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "vborx_quad" } {
      set port [source_of [$inst findITerm qrst_n]]
      if { $port ne "NULL" && [regexp {^qrst([0-9]+)_n$} [$port getName] -> q] } {
        dict set quads $q $inst
      }
    }
  }
  check [expr { [dict size $quads] == 4 }] "four quads, each on its own qrst port"
  set column_x ""
  set previous ""
  dict for { q inst } [lsort -stride 2 -integer $quads] {
    set box [$inst getBBox]
    check [expr { [$inst getOrient] eq "R0" }] "u_quad$q ([$inst getName]) stands R0"
    if { $column_x eq "" } {
      set column_x [$box xMin]
      set strip [expr { [um $column_x] - $core_lx }]
      lassign [dict get $figures strip] low high
      check [expr { $strip >= $low && $strip <= $high }] [format "the west strip is %.2f um wide" $strip]
    }
    check [expr { [$box xMin] == $column_x }] "quad $q stands in the column"
    if { $previous ne "" } {
      set gap [um [expr { [$previous yMin] - [$box yMax] }]]
      check [expr { $gap > 0 && $gap <= [dict get $figures channel] }] \
        [format "the channel above quad %d is %.2f um, north to south" $q $gap]
    }
    set previous $box
  }

  # SRAMs: in their quad's band, west column R0 and east column MY back to
  # back, each pin edge facing a channel
  set srams {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "fakeregfile_64x64" } {
      lappend srams $inst
    }
  }
  set lanes [expr { [llength $srams] / max(1, [dict size $quads]) }]
  check [expr { [llength $srams] == 4 * $lanes && $lanes >= 3 && $lanes <= 5 }] \
    "[llength $srams] SRAMs, [expr { $lanes }] a quad"
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  foreach inst $srams {
    set name [$inst getName]
    set box [$inst getBBox]
    set driver [source_of [$inst findITerm wen_in]]
    set q -1
    set k -1
    if { $driver ne "NULL" && ![string match *dbBTerm* $driver] } {
      dict for { index quad } $quads {
        if { $quad eq [$driver getInst] } {
          set q $index
        }
      }
      regexp {\[([0-9]+)\]} [[$driver getMTerm] getName] -> k
    }
    if { $q < 0 || $k < 0 } {
      check 0 "$name takes its write enable from a quad"
      continue
    }
    set quad_box [[dict get $quads $q] getBBox]
    check [expr { [$box yMin] >= [$quad_box yMin] && [$box yMax] <= [$quad_box yMax] \
      && [$box xMin] >= [$quad_box xMax] }] "$name (lane $k of quad $q) stands east of its quad, in its band"

    # The pins are on the master's west edge, so R0 faces them west and MY
    # east: columns stand in back-to-back pairs, R0 then MY.
    set orient [$inst getOrient]
    lassign [sram_grid $lanes] rows columns
    set expected [expr { ($k % $columns) % 2 == 0 ? "R0" : "MY" }]
    check [expr { $orient eq $expected }] "$name stands $expected (found $orient)"
    if { $orient eq "R0" } {
      set face [list [expr { [$box xMin] - round(1.0 * $dbu) }] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set face [list [$box xMax] [$box yMin] [expr { [$box xMax] + round(1.0 * $dbu) }] [$box yMax]]
    }
    set blocked {}
    foreach other $macros {
      set o [$other getBBox]
      lassign $face x0 y0 x1 y1
      if { [$o xMin] < $x1 && [$o xMax] > $x0 && [$o yMin] < $y1 && [$o yMax] > $y0 } {
        lappend blocked [$other getName]
      }
    }
    check [expr { [llength $blocked] == 0 }] "$name's pin edge faces a channel $blocked"
  }

  # keep-outs: no cell on a macro or its row halo
  set halo [expr { round([setting MACRO_ROWS_HALO_X] * $dbu) - 1 }]
  set intruders {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set m [$macro getBBox]
      if { [$box xMin] < [$m xMax] + $halo && [$box xMax] > [$m xMin] - $halo
           && [$box yMin] < [$m yMax] + $halo && [$box yMax] > [$m yMin] - $halo } {
        lappend intruders [$inst getName]
      }
    }
  }
  check [expr { [llength $intruders] == 0 }] "no cell within the halo of a macro [lrange $intruders 0 3]"

  # the west strip holds the AFE buffers and clock muxes, and nothing else
  set strip_region "NULL"
  foreach region [$block getRegions] {
    if { [$region getName] eq "west_strip" } {
      set strip_region $region
    }
  }
  check [expr { $strip_region ne "NULL" }] "the west strip is fenced"
  if { $strip_region ne "NULL" } {
    set fence [lindex [$strip_region getBoundaries] 0]
    set outside {}
    foreach name [ports_like {afe[0-9]+_data}] {
      foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        set box [[$iterm getInst] getBBox]
        if { [$box xMax] > [$fence xMax] } {
          lappend outside [[$iterm getInst] getName]
        }
      }
    }
    check [expr { [llength $outside] == 0 }] "every AFE input buffer stands in the strip [lrange $outside 0 3]"
    set strangers {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if { [$box xMax] <= [$fence xMax] && [$inst getRegion] eq "NULL"
           && [[$inst getMaster] getType] ni { CORE_WELLTAP CORE_SPACER } && ![[$inst getMaster] isBlock] } {
        lappend strangers [$inst getName]
      }
    }
    check [expr { [llength $strangers] == 0 }] "the strip holds no other cell [lrange $strangers 0 3]"
  }

  # pins
  dict for { q inst } $quads {
    set box [$inst getBBox]
    set names [concat [ports_like "afe${q}_data"] qclk$q qrst${q}_n]
    set wrong {}
    foreach name $names {
      set y [pin_y $name]
      if { [pin_side $name] ne "west" || $y < [um [$box yMin]] || $y > [um [$box yMax]] } {
        lappend wrong $name
      }
    }
    check [expr { [llength $wrong] == 0 }] "quad $q's AFE, clock and reset pins lie west, beside it [lrange $wrong 0 3]"
  }
  set middle [expr { ($core_ly + $core_uy) / 2 }]
  check [expr { [pin_side tclk] eq "west" && abs([pin_y tclk] - $middle) < 0.05 * ($core_uy - $core_ly) }] \
    "tclk enters the west edge at mid height"
  check_side {pix_data|pix_ctrl|pix_valid|cclk|crst_n} east
  check_side {fm_rdata_in|mclk|mrst_n} north
  check_side {fm_rdata_out} south
  check_side {axi_[a-z]+|irq|aclk|aresetn} south
  check_side {lockn|htpdn|lockn_in} south
  check_side {test_mode|scan_en|scan_in|scan_out} south
  set skewed {}
  foreach name [ports_like fm_rdata_in] {
    regsub {_in} $name {_out} out
    if { abs([pin_x $name] - [pin_x $out]) > 2.0 } {
      lappend skewed $name
    }
  }
  check [expr { [llength $skewed] == 0 }] "each frame-memory bit leaves straight below where it enters $skewed"

  # frame-memory stages: the first at the north edge, the second at the south
  set north {}
  set south {}
  foreach inst [$block getInsts] {
    if { ![is_scan_flop [[$inst getMaster] getName]] } {
      continue
    }
    if { [near_port [[$inst findITerm D] getNet] fm_rdata_in* 0] } {
      lappend north $inst
    }
    if { [near_port [[$inst findITerm QN] getNet] fm_rdata_out* 1] } {
      lappend south $inst
    }
  }
  set quarter [expr { 0.25 * ($core_uy - $core_ly) }]
  set far {}
  foreach inst $north {
    if { [um [[$inst getBBox] yMin]] < $core_uy - $quarter } {
      lappend far [$inst getName]
    }
  }
  check [expr { [llength $north] > 0 && [llength $far] == 0 }] \
    "the [llength $north] first-stage frame-memory flops lie in the north quarter [lrange $far 0 2]"
  set far {}
  foreach inst $south {
    if { [um [[$inst getBBox] yMax]] > $core_ly + $quarter } {
      lappend far [$inst getName]
    }
  }
  check [expr { [llength $south] > 0 && [llength $far] == 0 }] \
    "the [llength $south] second-stage frame-memory flops lie in the south quarter [lrange $far 0 2]"

  # the quads' chains run from the top's scan ports straight to each quad
  dict for { q inst } $quads {
    set wrong {}
    for { set j 0 } { $j < 4 } { incr j } {
      set port [source_of [$inst findITerm "scan_in\[$j\]"]]
      if { ![string match *dbBTerm* $port] || [$port getName] ne "scan_in\[[expr { 4 * $q + $j }]\]" } {
        lappend wrong "scan_in\[$j\]"
      }
    }
    check [expr { [llength $wrong] == 0 }] "quad $q's chains start at scan_in\[[expr { 4 * $q + 3 }]:[expr { 4 * $q }]\] $wrong"
  }
}

puts "$passed passed, $failed failed"
exit [expr { $failed > 0 }]
