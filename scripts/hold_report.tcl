# Hold of one level (CHECK_LEVEL quad, top or flat) in one mode and corner,
# on the final netlists with extracted parasitics, written to CHECK_RESULT
# for scripts/hold_table.tcl. Exits 1 when the view can't be timed, or when
# the constraints are not those of the speed grade that CHECK_GRADE names.
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set result_file $::env(CHECK_RESULT)

if { ![info exists ::env(CHECK_SPEF)] || $::env(CHECK_SPEF) eq "" } {
  puts "FAIL the hold report needs the extracted parasitics of the final layouts"
  exit 1
}
source [file join [file dirname [info script]] timing_view.tcl]
if { [judge_grade] > 0 } {
  exit 1
}

# unused spares again, after the edits
set spares [unused_spares]

set result [open $result_file.new w]
puts $result [list session $level $mode $corner]
puts $result [list parasitics {*}[expr { $level eq "flat" ? [list $spef $quad_spef] : [list $spef] }]]

# standard cells and hold buffers
# Cells as scripts/check_cell_share.tcl counts them: SRAMs, quads, taps,
# fillers and decaps left out. A hold buffer is named hold<N> by the repair,
# or is one of the kit's delay cells (HB*) other than the port buffers.
# Unused spare cells count as cells and never as hold buffers.
set cell_count 0
set cell_area 0.0
set hold_buffers {}
set hold_area 0.0
set spare_count 0
set spare_area 0.0
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell is_hierarchical] } {
    continue
  }
  set ref [get_property $cell ref_name]
  if { $ref in { fakeregfile_64x64 vborx_quad } || [regexp {^(TAPCELL|FILLER|DECAP)} $ref] } {
    continue
  }
  if { ![regexp {_ASAP7_75t_(R|L|SL)$} $ref] } {
    puts "FAIL [get_full_name $cell] is a $ref, not a cell of the kit"
    exit 1
  }
  set area [get_property [get_lib_cells -of_objects $cell] area]
  incr cell_count
  set cell_area [expr { $cell_area + $area }]
  if { [dict exists $spares [get_full_name $cell]] } {
    incr spare_count
    set spare_area [expr { $spare_area + $area }]
    continue
  }
  set name [get_property $cell name]
  if { [regexp {^hold[0-9]+$} $name] || ([regexp {^HB[0-9]} $ref] && ![regexp {^(input|output)[0-9]+$} $name]) } {
    lappend hold_buffers [list $cell $ref $area]
    set hold_area [expr { $hold_area + $area }]
  }
}
if { $cell_count == 0 } {
  puts "FAIL no standard cell in the $level netlist"
  exit 1
}
puts $result [list cells $cell_count [format %.4f $cell_area]]
puts $result [list hold_cells [llength $hold_buffers] [format %.4f $hold_area]]
puts $result [list spares $spare_count [format %.4f $spare_area]]
puts [format "%s %s %s: %d cells, %.2f um2; %d hold buffers, %.2f um2 (%.2f%%); %d unused spares" $level $mode \
  $corner $cell_count $cell_area [llength $hold_buffers] $hold_area [expr { 100.0 * $hold_area / $cell_area }] \
  $spare_count]

# Registers without a clock have no hold check, so the table fails on them.
# An unused spare flop has its clock pin tied and is left out.
set unclocked {}
foreach cell [get_cells -hierarchical *] {
  if { [regexp {^(SDF|DFF|DHL|DLL)} [get_property $cell ref_name]]
       && ![dict exists $spares [get_full_name $cell]] } {
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    if { [llength [get_property $clock_pin clocks]] == 0 } {
      lappend unclocked [get_full_name $cell]
    }
  }
}
puts $result [list unclocked [llength $unclocked] [lrange [lsort $unclocked] 0 2]]

set hold_names [dict create]
foreach entry $hold_buffers {
  dict set hold_names [get_full_name [lindex $entry 0]] 1
}

# endpoint groups
# The instance of a pin, "" for a port; names hold no slash but between
# levels.
proc instance_of { pin } {
  set name [get_full_name $pin]
  set slash [string last / $name]
  return [expr { $slash < 0 ? "" : [string range $name 0 [expr { $slash - 1 }]] }]
}

proc ref_of { pin } {
  if { [get_property $pin is_port] } {
    return ""
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# the quad copy that holds a pin of the flat view, "" for the top's own
proc quad_of { pin } {
  if { [regexp {^(u_quad[0-9]+)/} [get_full_name $pin] -> quad] } {
    return $quad
  }
  return ""
}

proc clock_name { clock } {
  return [expr { $clock eq "NULL" || $clock eq "" ? "" : [get_name $clock] }]
}

# The endpoint decides first, then the startpoint, then the clocks.
proc group_of { path_end } {
  global level
  set end [get_property $path_end endpoint]
  set start [get_property $path_end startpoint]
  set end_ref [ref_of $end]
  set start_ref [ref_of $start]
  set end_quad [expr { $level eq "flat" ? [quad_of $end] : "" }]
  set start_quad [expr { $level eq "flat" ? [quad_of $start] : "" }]
  if { [$path_end check_role] eq "removal" } {
    return removal
  }
  if { $end_ref eq "fakeregfile_64x64" } {
    return sram_in
  }
  if { $end_ref eq "vborx_quad" || ($end_quad ne "" && $end_quad ne $start_quad) } {
    return quad_in
  }
  if { [get_property $end is_port] } {
    return port_out
  }
  if { [get_property $end lib_pin_name] eq "SI" } {
    return scan
  }
  if { [regexp {_sync\.stage\\?\[0\\?\]} [instance_of $end]] } {
    return synchronizer
  }
  if { [regexp {^ICG} $end_ref] } {
    return clock_gate
  }
  if { [get_property $start is_port] } {
    return port_in
  }
  if { $start_ref eq "fakeregfile_64x64" } {
    return sram_out
  }
  if { $start_ref eq "vborx_quad" || ($start_quad ne "" && $start_quad ne $end_quad) } {
    return quad_out
  }
  set start_clock [clock_name [get_property $path_end startpoint_clock]]
  set end_clock [clock_name [get_property $path_end endpoint_clock]]
  return [expr { $start_clock eq $end_clock ? "same_clock" : "cross_clock" }]
}

proc slack_of { path_end } {
  set slack [get_property $path_end slack]
  if { ![string is double -strict $slack] } {
    puts "FAIL unparsed slack '$slack' at [get_full_name [get_property $path_end endpoint]]"
    exit 1
  }
  return $slack
}

# worst hold path of every endpoint, by group
set worst [dict create]
set endpoints 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  incr endpoints
  set slack [slack_of $path_end]
  set group [group_of $path_end]
  if { ![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0] } {
    dict set worst $group [list $slack [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
}
if { $endpoints == 0 } {
  puts "FAIL no hold path timed in $level $mode $corner"
  exit 1
}
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] slack start end
  puts $result [list group $group [format %.2f $slack] $start $end]
  puts [format "  %-13s %8.2f ps  %s -> %s" $group $slack $start $end]
}

# Each hold buffer of the level's own netlist: the worst hold path through
# it, and the delay of the run of hold buffers that it sits in on that path
# (from the driver's output to the last one's output), which the path would
# lose without them.
set started [clock seconds]
if { $level ne "flat" } {
  foreach entry $hold_buffers {
    lassign $entry cell ref area
    set name [get_full_name $cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set path_end [lindex [find_timing_paths -through $output -path_delay min \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if { $path_end eq "" } {
      puts $result [list buffer $name $ref $area untimed]
      continue
    }
    set slack [slack_of $path_end]
    set points [get_property $path_end points]
    set pins [lmap point $points { get_full_name [get_property $point pin] }]
    set at [lsearch -exact $pins [get_full_name $output]]
    if { $at < 0 } {
      puts "FAIL the hold path through $name does not list its output"
      exit 1
    }
    set first $at
    while { $first > 0 && [dict exists $hold_names [instance_of [get_property [lindex $points $first-1] pin]]] } {
      incr first -1
    }
    set last $at
    while { $last < [llength $points] - 1 && [dict exists $hold_names [instance_of [get_property [lindex $points $last+1] pin]]] } {
      incr last
    }
    set before [expr { $first > 0 ? [get_property [lindex $points $first-1] arrival] : [get_property [lindex $points $first] arrival] }]
    set chain [expr { [get_property [lindex $points $last] arrival] - $before }]
    puts $result [list buffer $name $ref $area [format %.2f $slack] [format %.2f $chain] \
      [group_of $path_end] [get_full_name [get_property $path_end endpoint]]]
  }
}

if { $level ne "flat" } {
  puts "$level $mode $corner: [llength $hold_buffers] hold buffers traced in [expr { [clock seconds] - $started }] s"
}

puts $result [list end $endpoints]
close $result
file rename -force $result_file.new $result_file
puts "$level $mode $corner: $endpoints hold endpoints, result in $result_file"
