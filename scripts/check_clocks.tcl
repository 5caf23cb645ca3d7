# Clock insertion and skew of one level (CHECK_LEVEL quad, top or flat) in
# one mode and corner. The quad and the top run in the open tool on their
# DEF, with SPEF or wires estimated from the placement; the flat view runs in
# the timer on the netlists of both levels, with each quad copy's SPEF under
# its instance. mk/checks.mk sets the CHECK_* inputs.
#
# Insertion runs from the clock's port to each sink at the sink's own edge,
# on late arrivals; skew is the spread of those arrivals over the registers
# of one clock. Exits 1 on a miss, where a sink has no clock, where a timed
# net lacks the parasitics that were read, or where the constraints are not
# those of the speed grade that CHECK_GRADE names.
source [file join [file dirname [info script]] check_util.tcl]

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set spef [expr { [info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "" }]

# the specification's limits, in ps; the capture window is the grade's
set insertion_limit [dict get { quad 350 top 600 flat 600 } $level]
set skew_limit [dict get { quad 80 top 80 flat 100 } $level]
set capture_window [list [grade_figure capture_insertion_min] [grade_figure capture_insertion_max]]

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if { $level eq "flat" } {
  foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design vborx
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
}

read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The timer passes no clock through a clock gate whose test enable is held
# at 1, so in shift test_mode is held at the seven clock root muxes alone.
if { $mode eq "shift" } {
  unset_case_analysis [get_ports test_mode]
  set selects [get_pins -quiet {*_mux.u_mux/B2 *_mux.u_select/A}]
  if { [llength $selects] != [expr { $level eq "quad" ? 0 : 14 }] } {
    puts "FAIL [llength $selects] select pins of clock root muxes found"
    exit 1
  }
  if { [llength $selects] > 0 } {
    set_case_analysis 1 $selects
  }
}

# parasitics
if { $level eq "flat" } {
  set quad_spef [expr { [info exists ::env(QUAD_SPEF)] ? $::env(QUAD_SPEF) : "" }]
  if { $spef eq "" || $quad_spef eq "" } {
    puts "FAIL the flat view needs the parasitics of both levels"
    exit 1
  }
  read_spef $spef
  foreach quad [get_cells u_quad*] {
    read_spef -path [get_full_name $quad] $quad_spef
  }
  set parasitics "$spef, $quad_spef"
} elseif { $spef ne "" } {
  read_spef $spef
  set parasitics $spef
}
if { $level eq "flat" || $spef ne "" } {
  if { [judge_annotation $level [unused_spares]] > 0 } {
    exit 1
  }
}

# Edits come after the parasitics are judged, since the parasitics belong to
# the layout as read. Wires are estimated after the edits, so that the cells
# that they add get wires too.
if { [info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne "" } {
  source $::env(CHECK_EDITS)
}
set spares [unused_spares]
if { $level ne "flat" && $spef eq "" } {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# sinks: register clock pins, and both clock pins of every SRAM; an unused
# spare flop has its clock pin tied and is no sink
set sinks {}
set spare_flops 0
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  if { [regexp {^(SDF|DFF|DHL|DLL)} $ref] && [dict exists $spares [get_full_name $cell]] } {
    incr spare_flops
  } elseif { [regexp {^(SDF|DFF|DHL|DLL)} $ref] } {
    set edge [expr { [regexp {^(SDFL|DFFL|DLL)} $ref] ? "f" : "r" }]
    lappend sinks [list [get_pins -of_objects $cell -filter "name == CLK"] $edge register]
  } elseif { $ref eq "fakeregfile_64x64" } {
    foreach pin { wclk rclk } {
      lappend sinks [list [get_pins -of_objects $cell -filter "name == $pin"] r sram]
    }
  }
}
if { [llength $sinks] == 0 } {
  puts "FAIL no register or SRAM found"
  exit 1
}

# Clock arrivals at a pin, by clock edge: "CLOCK EDGE" -> {rise_early
# rise_late fall_early fall_late}, "" where none arrives. Data arrivals, such
# as those of a port that is no clock in this mode, are left out.
proc arrivals { pin } {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  set result [dict create]
  foreach line [split [string trim $text] "\n"] {
    set line [string trim $line]
    if { $line eq "" || [regexp {^r \S+:\S+ f \S+:\S+$} $line] } {
      continue
    }
    # the timer's first update may report here
    if { [regexp {^(Warning|\[WARNING)} $line] } {
      puts "note: $line"
      continue
    }
    if { ![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> \
           clock edge rise_early rise_late fall_early fall_late] } {
      puts "FAIL unparsed arrival at [get_full_name $pin]: $line"
      exit 1
    }
    if { [lsearch -exact $clocks $clock] < 0 } {
      continue
    }
    set values {}
    foreach value [list $rise_early $rise_late $fall_early $fall_late] {
      lappend values [expr { [string is double -strict $value] ? $value : "" }]
    }
    dict set result "$clock $edge" $values
  }
  return $result
}

# arrival of each clock edge at its source port
set roots [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  dict for { key values } [arrivals $source] {
    lassign $key tag_clock edge
    if { $tag_clock eq $name } {
      set offset [expr { $edge eq "^" ? 0 : 2 }]
      dict set roots $key [lrange $values $offset [expr { $offset + 1 }]]
    }
  }
}

# insertion at every sink, per clock: early and late
set by_clock [dict create]
set unclocked {}
foreach sink $sinks {
  lassign $sink pin active kind
  set found 0
  dict for { key values } [arrivals $pin] {
    lassign $key clock edge
    set offset [expr { $active eq "r" ? 0 : 2 }]
    lassign [lrange $values $offset [expr { $offset + 1 }]] early late
    if { $early eq "" || $late eq "" || ![dict exists $roots $key] } {
      continue
    }
    lassign [dict get $roots $key] root_early root_late
    set entry [list [get_full_name $pin] $kind [expr { $early - $root_early }] [expr { $late - $root_late }]]
    dict lappend by_clock $clock $entry
    set found 1
  }
  if { !$found } {
    lappend unclocked [get_full_name $pin]
  }
}

set failed [judge_grade]
proc judge { ok text } {
  puts "[expr { $ok ? "pass" : "FAIL" }] $text"
  if { !$ok } {
    incr ::failed
  }
}

puts "$level $mode $corner: [llength $sinks] clock sinks ($spare_flops unused spare flops left out),\
  parasitics $parasitics"
if { [llength $unclocked] == 0 } {
  judge 1 "every sink has a clock in $mode"
} else {
  judge 0 "[llength $unclocked] sinks have no clock in $mode, such as [join [lrange $unclocked 0 2] {, }]"
}

# per clock: insertion to any sink, skew over the registers
dict for { clock entries } $by_clock {
  set latest ""
  set latest_pin ""
  set register_late {}
  set sram_count 0
  foreach entry $entries {
    lassign $entry pin kind early late
    if { $latest eq "" || $late > $latest } {
      set latest $late
      set latest_pin $pin
    }
    if { $kind eq "register" } {
      lappend register_late $late
    } else {
      incr sram_count
    }
  }
  judge [expr { $latest <= $insertion_limit }] [format \
    "%s: insertion %.1f ps at most (limit %d) to %d sinks, %d of them SRAM pins; latest %s" \
    $clock $latest $insertion_limit [llength $entries] $sram_count $latest_pin]
  if { [llength $register_late] > 0 } {
    set sorted [lsort -real $register_late]
    set skew [expr { [lindex $sorted end] - [lindex $sorted 0] }]
    judge [expr { $skew <= $skew_limit }] [format \
      "%s: skew %.1f ps (limit %d) over %d registers, %.1f to %.1f ps" \
      $clock $skew $skew_limit [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
  }
}

# The falling-edge capture flops of the AFE samples keep their insertion in
# a window at every corner, so their inputs need no hold buffers. The window
# counts from the top's qclkN pin, so the flat view is judged too where
# CHECK_CAPTURE_FLAT is set.
set capture_flat [expr { [info exists ::env(CHECK_CAPTURE_FLAT)] && $::env(CHECK_CAPTURE_FLAT) ne "" }]
if { $mode eq "func" && ($level eq "quad" || ($level eq "flat" && $capture_flat)) } {
  lassign $capture_window low high
  set earliest ""
  set latest ""
  set count 0
  dict for { clock entries } $by_clock {
    foreach entry $entries {
      lassign $entry pin kind early late
      if { [string match "*u_capture.captured*" $pin] } {
        incr count
        set earliest [expr { $earliest eq "" ? $early : min($earliest, $early) }]
        set latest [expr { $latest eq "" ? $late : max($latest, $late) }]
      }
    }
  }
  if { $count == 0 } {
    judge 0 "capture flops: none found"
  } else {
    judge [expr { $earliest >= $low && $latest <= $high }] [format \
      "capture flops: insertion %.1f (early) to %.1f ps (late) at %d flops, within %g to %g" \
      $earliest $latest $count $low $high]
  }
}

if { $failed > 0 } {
  exit 1
}
