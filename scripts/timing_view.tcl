# One level (CHECK_LEVEL quad or top) or the flat view (flat) in the timer,
# read in sign-off's order, for one mode and corner.
source [file join [file dirname [info script]] check_util.tcl]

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
set spares [unused_spares]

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

  # drivers without parasitics, by kind
  if { [judge_annotation $level $spares] > 0 } {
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

# worst slack and its path among the paths that the arguments select, an
# empty list where there are none
proc worst_path { args } {
  set worst {}
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { ![string is double -strict $slack] } {
      puts "FAIL unparsed slack '$slack'"
      exit 1
    }
    if { $worst eq {} || $slack < [lindex $worst 0] } {
      set worst [list $slack $path]
    }
  }
  return $worst
}
