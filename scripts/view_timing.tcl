# Worst slack across each quad copy's boundary at the top, in one view, mode
# and corner, in the timer. CHECK_VIEW abstract times the top with the
# quad's timing model among CHECK_LIBS; flat reads the quad's netlist too
# and its SPEF (QUAD_SPEF) under each copy. CHECK_RESULT receives one line a
# figure for scripts/compare_view_timing.tcl. Exits 1 where nothing crosses
# a boundary.
set view $::env(CHECK_VIEW)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design vborx
read_sdc $::env(CHECK_SDC)

set quads [get_cells u_quad*]
read_spef $::env(CHECK_SPEF)
if { $view eq "flat" } {
  foreach quad $quads {
    read_spef -path [get_full_name $quad] $::env(QUAD_SPEF)
  }
}
# The port budgets count from the mean clock arrival at the port registers,
# which the constraints measure only on the propagated tree with its wires.
set_propagated_clock [all_clocks]
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

puts "$view $mode $corner: [join $::env(CHECK_NETLISTS) {, }]"

# The whole design is timed once, before any slack is read.
report_worst_slack -max
report_worst_slack -min

# Slack at the leaf pins that every path across a boundary pin passes: the
# loads of the net inside the quad for an input (in the abstract, the
# model's own pin), and the loads of the net outside it for an output. A
# path search through the boundary pins had not ended after fifteen minutes
# in flat shift timing.
proc crossing_pins { quad pin view } {
  if { [get_property $pin direction] eq "output" } {
    set net [get_nets -of_objects $pin]
  } elseif { $view eq "abstract" } {
    return $pin
  } else {
    set net [get_nets "[get_full_name $quad]/[get_property $pin name]"]
  }
  return [get_pins -of_objects $net -filter "direction == input"]
}

# worst slack over the pins, as {slack pin}, {} where none is constrained
proc worst { property pins } {
  set worst {}
  foreach pin $pins {
    set slack [get_property $pin $property]
    if { ![string is double -strict $slack] || $slack > 1e20 } {
      continue
    }
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return $worst
}

set result [open $::env(CHECK_RESULT) w]
set found 0
foreach quad $quads {
  set name [get_full_name $quad]
  set into {}
  set out {}
  foreach pin [get_pins -of_objects $quad -filter "name != qclk"] {
    set direction [expr { [get_property $pin direction] eq "output" ? "out" : "into" }]
    lappend $direction {*}[crossing_pins $quad $pin $view]
  }
  foreach { check property } { setup slack_max hold slack_min } {
    foreach direction { into out } {
      set figure [worst $property [set $direction]]
      if { $figure eq "" } {
        puts [format "%-5s %-4s %-8s no constrained path" $check $direction $name]
        puts $result "$check $direction $name none"
        continue
      }
      incr found
      lassign $figure slack pin
      puts [format "%-5s %-4s %-8s %9.1f ps at %s" $check $direction $name $slack $pin]
      puts $result "$check $direction $name $slack"
    }
  }
}
close $result

if { $found == 0 } {
  puts "FAIL no path crosses a quad's boundary"
  exit 1
}
