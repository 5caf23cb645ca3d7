# One level (CHECK_LEVEL quad or top) or the flat view (flat) in the timer,
# read in sign-off's order, for one mode and corner.
set level $::env(CHECK_LEVEL)
set spef [expr { [info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "" }]
set quad_spef [expr { [info exists ::env(QUAD_SPEF)] ? $::env(QUAD_SPEF) : "" }]

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design [expr { $level eq "quad" ? "vborx_quad" : "vborx" }]

set quads [expr { $level eq "quad" ? {} : [get_cells u_quad*] }]
if { $level ne "quad" && [llength $quads] != 4 } {
  puts "FAIL the top holds [llength $quads] quads, not four"
  exit 1
}

# parasitics, each quad copy's under its instance
proc read_parasitics {} {
  global level spef quad_spef quads
  read_spef $spef
  if { $level eq "flat" } {
    foreach quad $quads {
      read_spef -path [get_full_name $quad] $quad_spef
    }
  }
}

if { $spef ne "" && ($level ne "flat" || $quad_spef ne "") } {
  read_parasitics
  set view "parasitics $spef"
  if { $level eq "flat" } {
    append view ", and $quad_spef under each quad"
  }
  append view "; propagated clocks"

  # The constraints are read only now, with the clocks taken as built, so
  # that at_mean_arrival in them measures the built tree and its wires and
  # puts each port budget at the mean clock arrival. Read earlier, or read
  # twice, the budgets count from the ideal clock edge instead.
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # The arrivals that the constraints asked for fixed each net's reduced
  # wire model, which the loads set after them do not reach, so the
  # parasitics are read again.
  read_parasitics

  # A SPEF of another layout leaves nets partly annotated. The report lists
  # each driver under its count, and under a partly annotated driver the
  # loads that its parasitics miss.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [string trim [sta::redirect_string_end]] "\n"]
  set list ""
  foreach line $annotation {
    if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated_count] } {
      set list unannotated
      set unannotated {}
    } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial_count] } {
      set list partial
      set partial {}
    } elseif { $list ne "" && [regexp {^ (\S+)$} $line -> name] } {
      lappend $list $name
    } elseif { $list ne "partial" || ![regexp {^  \S+$} $line] } {
      puts "FAIL unparsed line in the annotation report: $line"
      exit 1
    }
  }
  if { ![info exists unannotated] || ![info exists partial] || [llength $unannotated] != $unannotated_count
       || [llength $partial] != $partial_count } {
    puts "FAIL the annotation report's lists do not match its counts"
    exit 1
  }
  if { $partial_count > 0 } {
    puts "FAIL $partial_count drivers partly annotated ([join [lrange $partial 0 2] {, }]):\
      the parasitics are not of these netlists"
    exit 1
  }
  puts "note: $unannotated_count drivers without parasitics, none partly annotated"

  # drivers without parasitics, by kind
  # A driver is timed when its net has a load, is not held at a constant
  # (by a tie cell or by case analysis) and carries a clock or a path that
  # the constraints time. Such a net has a wire in the layout, and a view
  # without it errs in either direction, so the session fails. An output
  # with no load has no wire, and a constant net has no delay that any
  # check reads. A loaded net that nothing times should still have its
  # wire, so it fails as unexplained.
  proc driver_pin { name } {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set port [get_ports -quiet $name]
      if { [llength $port] == 1 } {
        set pin [sta::get_port_pin $port]
      }
    }
    return $pin
  }

  # The net of a port is that of its terminal. A port that the netlist
  # leaves unconnected has the null net.
  proc driver_net { pin } {
    if { [get_property $pin is_port] } {
      return [sta::Term_net [sta::Pin_term $pin]]
    }
    return [get_nets -quiet -of_objects $pin]
  }

  proc driver_kind { pin net } {
    global level
    set port [get_property $pin is_port]
    if { $net in { "" NULL } || [llength [sta::net_load_pins $net]] == 0 } {
      if { $port } {
        return unloaded_port
      }
      return [expr { $level eq "flat" && [regexp {^u_quad[0-9]+/} [get_full_name $pin]] ? "unloaded_quad" : "unloaded" }]
    }
    if { [sta::pin_sim_logic_value $pin] in { 0 1 } } {
      if { !$port && [regexp {^TIE} [get_property [get_cells -of_objects $pin] ref_name]] } {
        return tie
      }
      return constant
    }
    if { [llength [get_property $pin clocks]] > 0 } {
      return timed
    }
    set paths [find_timing_paths [expr { $port ? "-from" : "-through" }] $pin -path_delay min_max \
      -group_path_count 1 -endpoint_path_count 1]
    return [expr { [llength $paths] > 0 ? "timed" : "untimed" }]
  }

  set kinds [dict create]
  foreach name $unannotated {
    set pin [driver_pin $name]
    if { [llength $pin] != 1 } {
      dict lappend kinds unknown $name
      continue
    }
    set net [driver_net $pin]
    set kind [driver_kind $pin $net]
    if { $kind in { timed untimed } } {
      append name " on [get_full_name $net]"
    }
    dict lappend kinds $kind $name
  }

  set failed_kinds 0
  foreach { kind label } {
    unloaded_port "input ports with no load"
    unloaded "outputs with no load"
    unloaded_quad "outputs with no load in the quad copies"
    tie "tie cell outputs"
    constant "drivers of constant nets"
    timed "drivers of timed nets without parasitics"
    untimed "drivers of loaded nets that nothing times, without parasitics"
    unknown "drivers without parasitics not found in the netlists"
  } {
    if { ![dict exists $kinds $kind] } {
      continue
    }
    set names [lsort -dictionary [dict get $kinds $kind]]
    set line "$label: [llength $names] ([join [lrange $names 0 2] {, }][expr { [llength $names] > 3 ? ", ..." : "" }])"
    if { $kind in { timed untimed unknown } } {
      puts "FAIL $line"
      incr failed_kinds
    } else {
      puts "note:   $line"
    }
  }
  if { $failed_kinds > 0 } {
    exit 1
  }
} elseif { $spef eq "" && $quad_spef eq "" } {
  read_sdc $::env(CHECK_SDC)
  set view "no parasitics (placed netlists, no wires) and ideal clocks"
} else {
  puts "FAIL parasitics given for one level only"
  exit 1
}

if { [info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne "" } {
  source $::env(CHECK_EDITS)
}

# where the port budgets count from
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  set mean [mean_clock_arrival $clock]
  puts [format "note: %s port budgets count from %s, %.1f ps after the edge (mean arrival)" $clock $pin $mean]
}
