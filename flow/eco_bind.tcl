# Metal-only ECO: the patch bound to free spare cells of the routed top, and
# its loads rewired. Nothing is placed, moved or resized.
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source [file join [file dirname [info script]] eco_util.tcl]

# free spares by master, and the tie nets for inputs held at 0 or 1
set free [dict create]
set tie_nets {}
set high_nets {}
foreach inst [$block getInsts] {
  if { [string match TIEHI* [[$inst getMaster] getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend high_nets [list [$iterm getNet] [center $inst]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  if { [is_tie $inst] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend tie_nets [list [$iterm getNet] [center $inst]]
      }
    }
    continue
  }
  if { [is_free $inst] } {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
set free_count 0
dict for { master insts } $free {
  incr free_count [llength $insts]
}
puts "free spares: $free_count of [dict size $free] types, [llength $tie_nets] tie nets"

# the patch
set gates {}
set flops {}
set leaves [dict create]
set rewires {}
set stream [open $::env(ECO_CONNECTIONS)]
foreach line [split [read $stream] "\n"] {
  set fields [split [string trim $line]]
  switch -- [lindex $fields 0] {
    gate { lappend gates [lrange $fields 1 end] }
    flop { lappend flops [lrange $fields 1 end] }
    leaf { dict lappend leaves [lindex $fields 1] [lindex $fields 2] }
    rewire { lappend rewires [lrange $fields 1 end] }
    "" {}
    default { error "unparsed line in $::env(ECO_CONNECTIONS): $line" }
  }
}
close $stream

# Each patch element (gate or flop) has pins on nets. Existing nets anchor
# it: the driver of each net it reads and the loads of each net it drives.
set elements [dict create]
foreach gate $gates {
  lassign $gate name master
  set pins {}
  foreach pair [lrange $gate 2 end] {
    lappend pins [split $pair =]
  }
  dict set elements $name [dict create master $master pins $pins kind gate]
}
foreach flop $flops {
  lassign $flop register patched master
  set pins {}
  foreach pair [lrange $flop 3 end] {
    lappend pins [split $pair =]
  }
  dict set elements $register [dict create master $master pins $pins kind flop]
}

# nets of the patch: which elements drive and read them
set drivers [dict create]
set readers [dict create]
dict for { name element } $elements {
  set master [[ord::get_db] findMaster [dict get $element master]]
  foreach pin [dict get $element pins] {
    lassign $pin pin_name net_name
    set mterm [$master findMTerm $pin_name]
    if { [$mterm getIoType] eq "OUTPUT" } {
      dict lappend drivers $net_name $name
    } else {
      dict lappend readers $net_name $name
    }
  }
}
set rewired_to [dict create]
foreach rewire $rewires {
  lassign $rewire inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    error "rewired cell $inst_name is not in the database"
  }
  dict lappend rewired_to $net_name [center $inst]
}

proc anchors { name } {
  set points {}
  set element [dict get $::elements $name]
  foreach pin [dict get $element pins] {
    lassign $pin pin_name net_name
    if { $net_name in {const0 const1} } {
      continue
    }
    set net [$::block findNet $net_name]
    if { $net ne "NULL" } {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend points [center [$iterm getInst]]
        }
      }
    }
    if { [dict exists $::rewired_to $net_name] } {
      lappend points {*}[dict get $::rewired_to $net_name]
    }
  }
  return $points
}

proc neighbours { name } {
  set found {}
  foreach pin [dict get $::elements $name pins] {
    set net_name [lindex $pin 1]
    foreach table [list $::drivers $::readers] {
      if { [dict exists $table $net_name] } {
        foreach other [dict get $table $net_name] {
          if { $other ne $name } {
            lappend found $other
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc centroid { points } {
  set x 0
  set y 0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  set count [llength $points]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# targets: the anchors' centroid, or the neighbours' for a patch-internal element
set target [dict create]
dict for { name element } $elements {
  set points [anchors $name]
  if { [llength $points] > 0 } {
    dict set target $name [centroid $points]
  }
}
for { set round 0 } { $round < 10 } { incr round } {
  dict for { name element } $elements {
    set points [anchors $name]
    foreach other [neighbours $name] {
      if { [dict exists $target $other] } {
        lappend points [dict get $target $other]
      }
    }
    if { [llength $points] > 0 } {
      dict set target $name [centroid $points]
    }
  }
}

# Greedy binding: the element whose nearest free spare is farthest goes
# first; a bound element then pulls its neighbours' targets to its spare.
set bound [dict create]
set place [dict create]
while { [dict size $bound] < [dict size $elements] } {
  set worst ""
  dict for { name element } $elements {
    if { [dict exists $bound $name] } {
      continue
    }
    if { ![dict exists $target $name] } {
      error "patch element $name has no anchor"
    }
    set master [dict get $element master]
    if { ![dict exists $free $master] || [llength [dict get $free $master]] == 0 } {
      error "no free spare $master is left for $name"
    }
    set best ""
    foreach inst [dict get $free $master] {
      set length [distance [center $inst] [dict get $target $name]]
      if { $best eq "" || $length < [lindex $best 1] } {
        set best [list $inst $length]
      }
    }
    if { $worst eq "" || [lindex $best 1] > [lindex $worst 2] } {
      set worst [list $name {*}$best]
    }
  }
  lassign $worst name inst length
  dict set bound $name $inst
  dict set place $name [center $inst]
  set master [dict get $elements $name master]
  set remaining {}
  foreach other [dict get $free $master] {
    if { $other ne $inst } {
      lappend remaining $other
    }
  }
  dict set free $master $remaining
  foreach other [neighbours $name] {
    if { [dict exists $bound $other] } {
      continue
    }
    set points [anchors $other]
    foreach next [neighbours $other] {
      if { [dict exists $place $next] } {
        lappend points [dict get $place $next]
      } elseif { [dict exists $target $next] } {
        lappend points [dict get $target $next]
      }
    }
    if { [llength $points] > 0 } {
      dict set target $other [centroid $points]
    }
  }
}

# Local improvement: an element moves to a free spare of its type, or trades
# spares with another element of its type, where that shortens the patch's
# wires (half perimeter of each net's pins, fixed pins included).
set fixed [dict create]
set patch_nets {}
dict for { name element } $elements {
  foreach pin [dict get $element pins] {
    set net_name [lindex $pin 1]
    if { $net_name in {const0 const1} || [dict exists $fixed $net_name] } {
      continue
    }
    lappend patch_nets $net_name
    set points {}
    set net [$block findNet $net_name]
    if { $net ne "NULL" } {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend points [center [$iterm getInst]]
        }
      }
    }
    if { [dict exists $rewired_to $net_name] } {
      lappend points {*}[dict get $rewired_to $net_name]
    }
    dict set fixed $net_name $points
  }
}
set members [dict create]
dict for { name element } $elements {
  foreach pin [dict get $element pins] {
    set net_name [lindex $pin 1]
    if { [dict exists $fixed $net_name] } {
      dict lappend members $net_name $name
    }
  }
}
dict for { net_name names } $members {
  dict set members $net_name [lsort -unique $names]
}

proc wire_length { net_name } {
  set points [dict get $::fixed $net_name]
  foreach name [dict get $::members $net_name] {
    lappend points [dict get $::place $name]
  }
  if { [llength $points] < 2 } {
    return 0
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]
}

proc element_nets { names } {
  set nets {}
  foreach name $names {
    foreach pin [dict get $::elements $name pins] {
      if { [dict exists $::fixed [lindex $pin 1]] } {
        lappend nets [lindex $pin 1]
      }
    }
  }
  return [lsort -unique $nets]
}

proc nets_length { nets } {
  set total 0
  foreach net_name $nets {
    incr total [wire_length $net_name]
  }
  return $total
}

set before 0
foreach net_name $patch_nets {
  incr before [wire_length $net_name]
}
set move_radius [expr { 40 * $dbu }]
for { set pass 0 } { $pass < 20 } { incr pass } {
  set moved 0
  foreach name [dict keys $bound] {
    set inst [dict get $bound $name]
    set master [dict get $elements $name master]
    set here [dict get $place $name]
    set nets [element_nets [list $name]]
    set best_gain 0
    set best ""
    foreach spare [dict get $free $master] {
      set there [center $spare]
      if { [distance $here $there] > $move_radius } {
        continue
      }
      set old [nets_length $nets]
      dict set place $name $there
      set gain [expr { $old - [nets_length $nets] }]
      dict set place $name $here
      if { $gain > $best_gain } {
        set best_gain $gain
        set best [list move $spare]
      }
    }
    dict for { other other_inst } $bound {
      if { $other eq $name || [dict get $elements $other master] ne $master } {
        continue
      }
      set both [element_nets [list $name $other]]
      set old [nets_length $both]
      set there [dict get $place $other]
      dict set place $name $there
      dict set place $other $here
      set gain [expr { $old - [nets_length $both] }]
      dict set place $name $here
      dict set place $other $there
      if { $gain > $best_gain } {
        set best_gain $gain
        set best [list swap $other]
      }
    }
    if { $best eq "" } {
      continue
    }
    lassign $best kind what
    if { $kind eq "move" } {
      set remaining [list $inst]
      foreach spare [dict get $free $master] {
        if { $spare ne $what } {
          lappend remaining $spare
        }
      }
      dict set free $master $remaining
      dict set bound $name $what
      dict set place $name [center $what]
    } else {
      set other_inst [dict get $bound $what]
      dict set bound $name $other_inst
      dict set bound $what $inst
      dict set place $name [center $other_inst]
      dict set place $what $here
    }
    incr moved
  }
  if { $moved == 0 } {
    break
  }
}
set after 0
foreach net_name $patch_nets {
  incr after [wire_length $net_name]
}
puts "patch wires (half perimeter): [um $before] um after the greedy binding, [um $after] um after $pass passes of moves"

# the nearest tie net, for inputs held at 0 or 1
proc nearest_tie { nets point } {
  set best ""
  foreach entry $nets {
    lassign $entry net location
    set length [distance $location $point]
    if { $best eq "" || $length < [lindex $best 1] } {
      set best [list $net $length]
    }
  }
  return [lindex $best 0]
}

set changed [dict create]
proc touch { net } {
  dict set ::changed [$net getName] 1
}

proc net_named { name point } {
  if { $name eq "const0" } {
    return [nearest_tie $::tie_nets $point]
  }
  if { $name eq "const1" } {
    if { [llength $::high_nets] == 0 } {
      error "no tie-high net for an input held at 1"
    }
    return [nearest_tie $::high_nets $point]
  }
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# The spare groups' tie nets are dont_touch: the mark is lifted for the
# edit and put back afterwards.
set held_nets {}
proc reconnect { iterm net } {
  set old [$iterm getNet]
  foreach each [list $old $net] {
    if { $each ne "NULL" && [$each isDoNotTouch] } {
      $each setDoNotTouch 0
      lappend ::held_nets $each
    }
  }
  if { $old ne "NULL" } {
    if { $old eq $net } {
      return
    }
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# pins of the bound spares
set record {}
dict for { name inst } $bound {
  $inst setDoNotTouch 0
  set element [dict get $elements $name]
  foreach pin [dict get $element pins] {
    lassign $pin pin_name net_name
    set iterm [$inst findITerm $pin_name]
    if { $iterm eq "NULL" } {
      error "[$inst getName] has no pin $pin_name"
    }
    if { $net_name eq "const0" && [$iterm getNet] ne "NULL" } {
      continue
    }
    reconnect $iterm [net_named $net_name [center $inst]]
  }
  set points [anchors $name]
  foreach other [neighbours $name] {
    lappend points [dict get $place $other]
  }
  set reach [distance [center $inst] [centroid $points]]
  lappend record [list $name [dict get $element kind] $inst $reach]
}

# New registers take a leaf of their own clock domain's tree, the one with
# the nearest sink. SE and SI stay on the tie net, so the register is
# unscanned.
set clocks {}
foreach flop $flops {
  set register [lindex $flop 0]
  set inst [dict get $bound $register]
  if { ![dict exists $leaves $register] } {
    error "no clock leaf is listed for $register"
  }
  set best ""
  foreach leaf [dict get $leaves $register] {
    set net [$block findNet $leaf]
    if { $net eq "NULL" } {
      error "clock leaf $leaf is not in the database"
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        set length [distance [center [$iterm getInst]] [center $inst]]
        if { $best eq "" || $length < [lindex $best 1] } {
          set best [list $net $length]
        }
      }
    }
  }
  reconnect [$inst findITerm CLK] [lindex $best 0]
  lappend clocks [list $register [[lindex $best 0] getName] [lindex $best 1]]
}

# loads of changed functions
foreach rewire $rewires {
  lassign $rewire inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" } {
    error "$inst_name has no pin $pin_name"
  }
  reconnect $iterm [net_named $net_name [center $inst]]
}

# every spare that was taken must now be in use
dict for { name inst } $bound {
  if { [is_free $inst] } {
    error "spare [$inst getName] is still free after binding"
  }
}

foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

write_def $::env(ECO_EDITED_DEF)

set stream [open $::env(ECO_CHANGED_NETS) w]
foreach name [lsort [dict keys $changed]] {
  puts $stream $name
}
close $stream

# record: each spare used, its place and what it serves
set stream [open $::env(ECO_SPARES_RECORD) w]
puts $stream "Spares bound to the patch. Place is the spare's center and distance the way from it to the"
puts $stream "centroid of the existing pins and patch cells that it connects to (um)."
puts $stream ""
puts $stream [format "%-40s %-6s %-22s %-22s %16s %8s" element kind spare cell place distance]
foreach entry [lsort -index 2 $record] {
  lassign $entry name kind inst reach
  lassign [center $inst] x y
  puts $stream [format "%-40s %-6s %-22s %-22s %16s %8s" $name $kind [$inst getName] \
    [[$inst getMaster] getName] "([um $x], [um $y])" [um $reach]]
}
puts $stream ""
puts $stream "patch wires (half perimeter): [um $before] um after the greedy binding, [um $after] um after the moves"
puts $stream ""
puts $stream [format "%-40s %-32s %8s" register "clock leaf" distance]
foreach entry $clocks {
  lassign $entry register leaf reach
  puts $stream [format "%-40s %-32s %8s" $register $leaf [um $reach]]
}
close $stream

set stream [open $::env(ECO_REGISTER_MAP) w]
foreach flop $flops {
  lassign $flop register patched
  puts $stream [list $patched [[dict get $bound $register] getName]]
}
close $stream
puts "bound: [dict size $bound] spares, [llength $rewires] loads rewired, [dict size $changed] nets changed"
