# Procedures shared by the project's own checks. They use the timer's
# netlist commands, which the open tool offers on a DEF as the timer does on
# the netlists.

# Unused spare cells, told by their connections and never by their names:
# every input pin on a net that tie cells alone drive, and no output with a
# load. The result maps each one's full name to its master. A spare that an
# ECO has wired to logic or to a clock fails the test, so from then on it is
# checked as any other cell.
proc unused_spares { } {
  set spares [dict create]
  set seen [dict create]
  foreach tie [get_cells -quiet -hierarchical -filter "ref_name =~ TIE*" *] {
    foreach pin [get_pins -quiet -of_objects $tie -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if { $net in { "" NULL } } {
        continue
      }
      foreach load [sta::net_load_pins $net] {
        if { [get_property $load is_port] } {
          continue
        }
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if { [dict exists $seen $name] } {
          continue
        }
        dict set seen $name 1
        if { [tied_off $cell] } {
          dict set spares $name [get_property $cell ref_name]
        }
      }
    }
  }
  return $spares
}

proc tied_off { cell } {
  set inputs 0
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    switch -- [get_property $pin direction] {
      input {
        if { $net in { "" NULL } } {
          return 0
        }
        set drivers [sta::net_driver_pins $net]
        if { [llength $drivers] == 0 } {
          return 0
        }
        foreach driver $drivers {
          if { [get_property $driver is_port]
               || ![regexp {^TIE(LO|HI)x} [get_property [get_cells -of_objects $driver] ref_name]] } {
            return 0
          }
        }
        incr inputs
      }
      output {
        if { $net ni { "" NULL } && [llength [sta::net_load_pins $net]] > 0 } {
          return 0
        }
      }
      power - ground - internal {
      }
      default {
        return 0
      }
    }
  }
  return [expr { $inputs > 0 }]
}

# Drivers that the parasitics read so far leave without a wire, judged by
# kind; returns the number of failed kinds. level is quad, top or flat, and
# spares the result of unused_spares.
#
# A driver is timed when its net has a load, is not held at a constant (by a
# tie cell or by case analysis) and carries a clock or a path that the
# constraints time. Such a net has a wire in the layout, and a view without
# it errs in either direction, so it fails. An output with no load has no
# wire, and a constant net has no delay that any check reads. A loaded net
# that nothing times should still have its wire, so it fails as unexplained.
proc judge_annotation { level spares } {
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
      return 1
    }
  }
  if { ![info exists unannotated] || ![info exists partial] || [llength $unannotated] != $unannotated_count
       || [llength $partial] != $partial_count } {
    puts "FAIL the annotation report's lists do not match its counts"
    return 1
  }
  if { $partial_count > 0 } {
    puts "FAIL $partial_count drivers partly annotated ([join [lrange $partial 0 2] {, }]):\
      the parasitics are not of these netlists"
    return 1
  }
  puts "note: $unannotated_count drivers without parasitics, none partly annotated"

  set kinds [dict create]
  foreach name $unannotated {
    set pin [driver_pin $name]
    if { [llength $pin] != 1 } {
      dict lappend kinds unknown $name
      continue
    }
    set net [driver_net $pin]
    set kind [driver_kind $level $spares $pin $net]
    if { $kind in { timed untimed } } {
      append name " on [get_full_name $net]"
    }
    dict lappend kinds $kind $name
  }

  set failed 0
  foreach { kind label } {
    unloaded_port "input ports with no load"
    spare "outputs of unused spare cells"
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
      incr failed
    } else {
      puts "note:   $line"
    }
  }
  return $failed
}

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

# The net of a port is that of its terminal. A port that the netlist leaves
# unconnected has the null net.
proc driver_net { pin } {
  if { [get_property $pin is_port] } {
    return [sta::Term_net [sta::Pin_term $pin]]
  }
  return [get_nets -quiet -of_objects $pin]
}

proc driver_kind { level spares pin net } {
  set port [get_property $pin is_port]
  if { !$port && [dict exists $spares [get_full_name [get_cells -of_objects $pin]]] } {
    return spare
  }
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

# Flops that are in no scan chain by design, from UNSCANNED_FILE (an
# instance name first on each line, as the layout spells it, then its
# register and the reason; # starts a comment). Returns the names that are
# scan flops of the layout, and those that are not.
proc unscanned_flops { } {
  if { ![info exists ::env(UNSCANNED_FILE)] || $::env(UNSCANNED_FILE) eq "" } {
    return [list {} {}]
  }
  set names {}
  set unknown {}
  set handle [open $::env(UNSCANNED_FILE)]
  while { [gets $handle line] >= 0 } {
    if { ![regexp {^\s*([^\s#]+)} $line -> name] } {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if { $inst eq "NULL" || ![regexp {^SDF[HL]x[0-9]+_} [[$inst getMaster] getName]] } {
      lappend unknown $name
    } else {
      lappend names $name
    }
  }
  close $handle
  return [list $names $unknown]
}

# The speed grade that the checks are told (CHECK_GRADE, g10 where unset),
# and its figures from the grade table, read apart from the constraints
set grade_table_file [file normalize [file join [file dirname [info script]] .. constraints grades.tcl]]

proc check_grade { } {
  if { [info exists ::env(CHECK_GRADE)] && $::env(CHECK_GRADE) ne "" } {
    return $::env(CHECK_GRADE)
  }
  return g10
}

proc grade_figure { name } {
  set table [interp create]
  set status [catch {
    $table eval [list set speed_grade [check_grade]]
    $table eval [list source $::grade_table_file]
    $table eval [list grade $name]
  } value]
  interp delete $table
  if { $status != 0 } {
    puts "FAIL grade table: $value"
    exit 1
  }
  return $value
}

# The constraints read must be the told grade's: they name it, and each
# clock has the grade's period (aclk twice cclk's). Prints one judged line
# and returns 1 on a miss.
proc judge_grade { } {
  set grade [check_grade]
  set named [expr { [info exists ::speed_grade] ? $::speed_grade : "none" }]
  set periods {}
  set misses {}
  if { $named ne $grade } {
    lappend misses "the constraints name grade $named"
  }
  # a generated clock has no period until the timer derives it
  sta::update_generated_clks
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set period [get_property [get_clocks $clock] period]
    switch -regexp -- $clock {
      {^qclk[0-3]?$} { set expected [grade_figure qclk_period] }
      {^cclk$} { set expected [grade_figure cclk_period] }
      {^aclk$} { set expected [expr { 2 * [grade_figure cclk_period] }] }
      {^mclk$} { set expected [grade_figure mclk_period] }
      {^tclk$} { set expected [grade_figure tclk_period] }
      default { set expected "" }
    }
    if { $expected eq "" } {
      lappend misses "$clock has no period in the grade table"
    } elseif { abs($period - $expected) > 0.01 } {
      lappend misses [format "%s at %g ps where the grade has %g ps" $clock $period $expected]
    }
    lappend periods [format "%s %g" $clock $period]
  }
  if { [llength $periods] == 0 } {
    lappend misses "no clock"
  }
  if { [llength $misses] > 0 } {
    puts "FAIL constraints read for grade $grade: [join $misses {, }]"
    return 1
  }
  puts "pass constraints of grade $grade: [join $periods {, }] ps"
  return 0
}
