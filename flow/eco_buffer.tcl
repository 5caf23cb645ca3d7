# Metal-only ECO: free spare buffers split the patch's slow nets. Nothing is
# placed, moved or resized; a buffer takes the loads off the critical one.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_def $::env(ECO_DEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_timing_derate -late -data -cell_delay $::env(ECO_BUFFER_DERATE)
set_timing_derate -late -data -net_delay $::env(ECO_BUFFER_DERATE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set target_slack $::env(ECO_BUFFER_TARGET)
set slew_limit $::env(ECO_BUFFER_SLEW)
set rounds $::env(ECO_BUFFER_ROUNDS)
set buffer_masters {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}

source [file join [file dirname [info script]] eco_util.tcl]

# changed nets of the binding
set changed [dict create]
set stream [open $::env(ECO_NETS)]
foreach name [split [read $stream] "\n"] {
  set name [string trim $name]
  if { $name ne "" } {
    dict set changed $name 1
  }
}
close $stream

# spares in use and free buffers
set used_pins {}
set used [dict create]
set free {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || [is_tie $inst] } {
    continue
  }
  if { [is_free $inst] } {
    if { [[$inst getMaster] getName] in $buffer_masters } {
      lappend free $inst
    }
    continue
  }
  dict set used [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend used_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set free [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $free]
puts "free spare buffers: [llength $free], spares in use: [dict size $used]"

# A net of the patch is listed as changed or driven by a spare in use.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc is_patch_net { net } {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} } {
    return 0
  }
  if { [dict exists $::changed [$net getName]] } {
    return 1
  }
  set driver [driver_of $net]
  return [expr { $driver ne "NULL" && [dict exists $::used [[$driver getInst] getName]] }]
}

proc iterm_of { pin } {
  set name [get_full_name $pin]
  set cut [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr { $cut - 1 }]]]
  if { $inst eq "NULL" } {
    return NULL
  }
  return [$inst findITerm [string range $name [expr { $cut + 1 }] end]]
}

proc patch_paths { delay } {
  return [find_timing_paths -path_delay $delay -through $::used_pins -sort_by_slack \
    -group_path_count 1000 -endpoint_path_count 1]
}

proc worst_slack { delay } {
  set worst ""
  foreach path [patch_paths $delay] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc shortfall { } {
  set total 0
  foreach path [patch_paths max] {
    set slack [get_property $path slack]
    if { $slack < $::target_slack } {
      set total [expr { $total + $::target_slack - $slack }]
    }
  }
  return $total
}

proc worst_path { } {
  set worst ""
  foreach path [patch_paths max] {
    if { $worst eq "" || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  return $worst
}

proc driver_slack { net } {
  set driver [driver_of $net]
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# The tie nets are dont_touch: the mark is lifted for the edit and put back.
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
    $iterm disconnect
  }
  $iterm connect $net
}

proc max_slew { net } {
  set worst 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin eq "" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

# One buffer on a net: the kept load stays on the driver (none for a slew
# fix), every other load moves to the free buffer nearest to their centroid.
# A buffer next to a lone load would leave the driver with the whole wire,
# so a net with one load to move takes the buffer nearest to the midpoint
# between its driver and that load.
set inserted {}
set tried [dict create]
proc insert { net kept reason } {
  set moved {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && $iterm ne $kept } {
      lappend moved $iterm
    }
  }
  if { [llength $moved] == 0 && $kept ne "NULL" } {
    set moved [list $kept]
  }
  if { [llength $moved] == 0 || [llength $::free] == 0 } {
    return ""
  }
  set x 0
  set y 0
  foreach iterm $moved {
    lassign [center [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set point [list [expr { $x / [llength $moved] }] [expr { $y / [llength $moved] }]]
  if { [llength $moved] == 1 } {
    lassign [center [[driver_of $net] getInst]] driver_x driver_y
    set point [list [expr { ([lindex $point 0] + $driver_x) / 2 }] [expr { ([lindex $point 1] + $driver_y) / 2 }]]
  }
  set best ""
  foreach inst $::free {
    set length [distance [center $inst] $point]
    if { $best eq "" || $length < [lindex $best 1] } {
      set best [list $inst $length]
    }
  }
  lassign $best buffer length
  set index [lsearch -exact $::free $buffer]
  set ::free [lreplace $::free $index $index]
  set input [$buffer findITerm A]
  set tie [$input getNet]
  set new_net [odb::dbNet_create $::block "eco_buffer_[llength $::inserted]"]
  $buffer setDoNotTouch 0
  reconnect $input $net
  foreach iterm $moved {
    reconnect $iterm $new_net
  }
  $new_net setSigType SIGNAL
  [$buffer findITerm Y] connect $new_net
  set record [list $buffer $net $new_net $tie $moved [um $length] $reason]
  lappend ::inserted $record
  estimate_parasitics -placement
  return $record
}

proc undo { record } {
  lassign $record buffer net new_net tie moved
  foreach iterm $moved {
    reconnect $iterm $net
  }
  [$buffer findITerm Y] disconnect
  reconnect [$buffer findITerm A] $tie
  $buffer setDoNotTouch 1
  odb::dbNet_destroy $new_net
  set ::inserted [lrange $::inserted 0 end-1]
  lappend ::free $buffer
  set ::free [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $::free]
  estimate_parasitics -placement
}

set start_setup [worst_slack max]
set start_hold [worst_slack min]
puts [format "patch before: setup %.1f ps, hold %.1f ps" $start_setup $start_hold]

# Slew: a patch net whose slowest input edge exceeds the margin gets a buffer
# for all its loads, unless that costs setup on the paths through its driver.
set slow {}
foreach net [$block getNets] {
  if { [is_patch_net $net] && [max_slew $net] > $slew_limit } {
    lappend slow $net
  }
}
foreach net [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $slow] {
  set slew [max_slew $net]
  if { $slew <= $slew_limit } {
    continue
  }
  set worst [driver_slack $net]
  set record [insert $net NULL slew]
  if { $record eq "" } {
    continue
  }
  set after [driver_slack $net]
  if { [max_slew $net] >= $slew || ($after < $worst && $after < $target_slack) } {
    undo $record
    puts [format "kept out: [$net getName] for slew %.1f ps" $slew]
    continue
  }
  puts [format "buffer [[lindex $record 0] getName] on [$net getName]: slew %.1f ps" $slew]
}

# Setup: on the ten worst paths, the stage with the largest delay whose net
# is the patch's gets a buffer, first for the loads off the path and else for
# all of them. A buffer that lowers the patch's worst slack, or does not
# bring its endpoints nearer to the target in sum, is taken out again, and
# a net is tried anew once another buffer has gone in.
for { set round 0 } { $round < $rounds } { incr round } {
  set path [worst_path]
  set worst [get_property $path slack]
  if { $worst >= $target_slack } {
    break
  }
  set best ""
  foreach path [lrange [lsort -command { apply { { a b } {
      expr { [get_property $a slack] < [get_property $b slack] ? -1 : ([get_property $a slack] > [get_property $b slack] ? 1 : 0) } } } } \
      [patch_paths max]] 0 9] {
  if { [get_property $path slack] >= $target_slack } {
    break
  }
  set points [get_property $path points]
  for { set i 1 } { $i < [llength $points] - 1 } { incr i } {
    set pin [get_property [lindex $points $i] pin]
    set iterm [iterm_of $pin]
    if { $iterm eq "NULL" || ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || ![is_patch_net $net] || [dict exists $tried [$net getName]] } {
      continue
    }
    set stage [expr { [get_property [lindex $points $i] arrival] - [get_property [lindex $points [expr { $i - 1 }]] arrival] }]
    if { $best eq "" || $stage > [lindex $best 2] } {
      set best [list $net [iterm_of [get_property [lindex $points [expr { $i + 1 }]] pin]] $stage]
    }
  }
  }
  if { $best eq "" } {
    puts "no net left to split on the worst paths"
    break
  }
  lassign $best net kept stage
  dict set tried [$net getName] 1
  set missing [shortfall]
  foreach choice [list $kept NULL] {
    set record [insert $net $choice setup]
    if { $record eq "" } {
      continue
    }
    set after [worst_slack max]
    if { $after >= $worst && [shortfall] < $missing - 0.5 } {
      break
    }
    undo $record
    set record ""
  }
  if { $record eq "" } {
    puts [format "kept out: [$net getName], worst setup %.1f ps" $worst]
    continue
  }
  set tried [dict create]
  puts [format "buffer [[lindex $record 0] getName] on [$net getName]: worst setup %.1f ps -> %.1f ps" \
    $worst $after]
}

foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

set end_setup [worst_slack max]
set end_hold [worst_slack min]
puts [format "patch after: setup %.1f ps, hold %.1f ps, %d buffers" \
  $end_setup $end_hold [llength $inserted]]
if { $end_hold < 0 } {
  error "the buffers break hold through the patch"
}

write_def $::env(ECO_BUFFERED_DEF)

# changed nets: the binding's, each buffer's new net and its tie net
foreach record $inserted {
  lassign $record buffer net new_net tie
  dict set changed [$net getName] 1
  dict set changed [$new_net getName] 1
  dict set changed [$tie getName] 1
}
set stream [open $::env(ECO_BUFFERED_NETS) w]
foreach name [lsort [dict keys $changed]] {
  puts $stream $name
}
close $stream

# record: the binding's, then each buffer
set source [open $::env(ECO_SPARES)]
set text [read $source]
close $source
set stream [open $::env(ECO_BUFFERED_SPARES) w]
puts -nonewline $stream $text
puts $stream ""
puts $stream "Spare buffers that split the patch's nets, in the order taken. Distance is the way from the"
puts $stream "buffer to the centroid of the loads that it drives, or for a lone load to the midpoint between"
puts $stream "driver and load (um). Worst slack through the patch at SS, wires estimated from the placement"
puts $stream [format "and late data delays derated by %s: setup %.1f ps before, %.1f ps after, hold %.1f and %.1f ps." \
  $::env(ECO_BUFFER_DERATE) $start_setup $end_setup $start_hold $end_hold]
puts $stream ""
puts $stream [format "%-22s %-22s %-16s %-32s %-16s %5s %8s %s" spare cell place net "new net" loads distance for]
foreach record $inserted {
  lassign $record buffer net new_net tie moved length reason
  lassign [center $buffer] x y
  puts $stream [format "%-22s %-22s %-16s %-32s %-16s %5d %8s %s" [$buffer getName] [[$buffer getMaster] getName] \
    "([um $x], [um $y])" [$net getName] [$new_net getName] [llength $moved] $length $reason]
}
close $stream
puts "buffered: [llength $inserted] spare buffers, [dict size $changed] nets changed"
