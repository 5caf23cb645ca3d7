# Hold closure table from the sessions of scripts/hold_report.tcl, in tclsh:
#   tclsh scripts/hold_table.tcl FOLDER OUTPUT RUN TARGET
# FOLDER holds LEVEL-MODE-CORNER.txt for every session, OUTPUT is the
# reStructuredText table, RUN names the layout run, TARGET the make target.
# CHECK_GRADE names the speed grade of the layouts (g10 where unset).
# Exits 1 on a missing session or section, an unparsed line, or a miss.
lassign $argv folder output run target
if { [llength $argv] != 4 || $run eq "" } {
  puts "FAIL usage: hold_table.tcl FOLDER OUTPUT RUN TARGET, RUN naming the layout run (make HOLD_RUN=...)"
  exit 1
}

# the specification's levels, modes, corners and limits (percent of cell area)
set levels { quad top flat }
set modes { func shift }
set corners { SS TT FF }
set share_limit { quad 8.0 top 10.0 }

set group_names {
  removal      "reset release (removal)"
  sram_in      "into the SRAM macro"
  quad_in      "into a quad pin"
  port_out     "register to output port"
  scan         "scan chain (into SI)"
  synchronizer "into a synchronizer"
  clock_gate   "into a clock gate"
  port_in      "input port to register"
  sram_out     "out of the SRAM macro"
  quad_out     "out of a quad pin"
  same_clock   "register to register, one clock"
  cross_clock  "register to register, across clocks"
}
# paths that start or end on the SRAM, timed by its typical-only view
set estimated { sram_in sram_out }

set failed 0
proc fail { text } {
  puts "FAIL $text"
  incr ::failed
}

proc number { text } {
  return [string is double -strict $text]
}

# read every session; keys of data: LEVEL,MODE,CORNER
set broken 0
foreach level $levels {
  foreach mode $modes {
    foreach corner $corners {
      set session $level-$mode-$corner
      set file [file join $folder $session.txt]
      if { ![file exists $file] } {
        fail "missing session $level $mode $corner: no $file"
        incr broken
        continue
      }
      set channel [open $file]
      set lines [split [string trimright [read $channel] "\n"] "\n"]
      close $channel
      set seen {}
      set groups {}
      set buffers {}
      set line_number 0
      foreach line $lines {
        incr line_number
        set where "$file line $line_number"
        if { [catch { llength $line } count] || $count == 0 } {
          fail "unparsed line at $where: $line"
          incr broken
          continue
        }
        set head [lindex $line 0]
        set ok 0
        switch -- $head {
          session {
            set ok [expr { $line eq [list session $level $mode $corner] }]
          }
          parasitics {
            set ok [expr { $count == ($level eq "flat" ? 3 : 2) }]
            set parasitics [lrange $line 1 end]
          }
          cells - hold_cells - spares {
            set ok [expr { $count == 3 && [string is integer -strict [lindex $line 1]] && [number [lindex $line 2]] }]
            set values($head) [lrange $line 1 2]
          }
          unclocked {
            set ok [expr { $count == 3 && [string is integer -strict [lindex $line 1]] }]
            set values($head) [lrange $line 1 2]
          }
          group {
            set ok [expr { $count == 5 && [dict exists $group_names [lindex $line 1]] && [number [lindex $line 2]] }]
            if { $ok } {
              dict set groups [lindex $line 1] [lrange $line 2 4]
            }
          }
          buffer {
            lassign $line - name ref area slack chain group endpoint
            if { $count == 5 && $slack eq "untimed" } {
              set ok [number $area]
              lappend buffers [list $name $ref $area untimed]
            } elseif { $count == 8 } {
              set ok [expr { [number $area] && [number $slack] && [number $chain] && [dict exists $group_names $group] }]
              lappend buffers [list $name $ref $area $slack $chain $group $endpoint]
            }
          }
          end {
            set ok [expr { $count == 2 && [string is integer -strict [lindex $line 1]] && $line_number == [llength $lines] }]
          }
        }
        if { !$ok } {
          fail "unparsed line at $where: $line"
          incr broken
          continue
        }
        if { $head ne "group" && $head ne "buffer" && $head in $seen } {
          fail "$head given twice in $file"
          incr broken
        }
        lappend seen $head
      }
      foreach section { session parasitics cells hold_cells spares unclocked group end } {
        if { $section ni $seen } {
          fail "no $section section in $file"
          incr broken
        }
      }
      if { $level ne "flat" && "hold_cells" in $seen && [llength $buffers] != [lindex $values(hold_cells) 0] } {
        fail "$file lists [llength $buffers] hold buffers of [lindex $values(hold_cells) 0]"
        incr broken
      }
      if { $broken == 0 } {
        dict set data $level,$mode,$corner [dict create parasitics $parasitics groups $groups buffers $buffers \
          cells $values(cells) hold_cells $values(hold_cells) spares $values(spares) unclocked $values(unclocked)]
      }
    }
  }
}
if { $broken > 0 } {
  puts "hold report: FAIL, $broken faults in the session results; no table written"
  exit 1
}

# hold at every level, mode and corner
foreach level $levels {
  foreach mode $modes {
    foreach corner $corners {
      set groups [dict get $data $level,$mode,$corner groups]
      set worst ""
      dict for { group entry } $groups {
        if { $worst eq "" || [lindex $entry 0] < [lindex $worst 1] } {
          set worst [list $group {*}$entry]
        }
      }
      lassign $worst group slack start end
      dict set data $level,$mode,$corner worst $worst
      set text [format "hold %s %s %s: %.1f ps, %s, %s -> %s" $level $mode $corner $slack \
        [dict get $group_names $group] $start $end]
      if { $slack < 0 } {
        fail $text
      } else {
        puts "pass $text"
      }
    }
  }
}

# registers without a clock, which have no hold check (unused spares left out)
foreach level $levels {
  foreach mode $modes {
    foreach corner $corners {
      lassign [dict get $data $level,$mode,$corner unclocked] count names
      if { $count > 0 } {
        fail "hold $level $mode $corner: $count registers without a clock, so no hold check at them\
          ([join $names {, }][expr { $count > [llength $names] ? ", ..." : "" }])"
      }
    }
  }
}

# hold-buffer share; every session of a level must count the same netlist
foreach level $levels {
  set counts {}
  foreach key [dict keys $data $level,*] {
    lappend counts [list {*}[dict get $data $key cells] {*}[dict get $data $key hold_cells] \
      {*}[dict get $data $key spares]]
  }
  set counts [lsort -unique $counts]
  if { [llength $counts] != 1 } {
    fail "the sessions of $level count [llength $counts] different netlists"
  }
  foreach count $counts {
    lassign $count cell_count cell_area hold_count hold_area spare_count spare_area
    set share [expr { 100.0 * $hold_area / $cell_area }]
    dict set shares $level [list $cell_count $cell_area $hold_count $hold_area $share $spare_count]
    set text [format "hold buffers %s: %d, %.2f um2 = %.2f%% of %.2f um2 cell area (%d unused spares in it)" \
      $level $hold_count $hold_area $share $cell_area $spare_count]
    if { ![dict exists $share_limit $level] } {
      puts "     $text"
      continue
    }
    set limit [dict get $share_limit $level]
    append text [format " (under %.0f%%)" $limit]
    if { $share >= $limit } {
      fail $text
    } else {
      puts "pass $text"
    }
  }
}

# Hold buffers by class. A buffer serves a mode where the path through it, at
# some corner, would fall below the hold repair's margin without its run of
# hold buffers (slack less the run's delay). It serves function when
# function needs it, and shift when shift alone does; "neither" where no
# mode needs it on this layout.
set repair_margin 10.0
foreach level { quad top } {
  set classes [dict create]
  set need [dict create]
  set areas [dict create]
  foreach mode $modes {
    foreach corner $corners {
      foreach entry [dict get $data $level,$mode,$corner buffers] {
        lassign $entry name ref area slack chain group
        if { ![dict exists $need $name] } {
          dict set need $name {}
        }
        dict set areas $name $area
        if { $slack eq "untimed" } {
          continue
        }
        set margin [expr { $slack - $chain }]
        set previous [expr { [dict exists $need $name $mode] ? [lindex [dict get $need $name $mode] 0] : "" }]
        if { $previous eq "" || $margin < $previous } {
          dict set need $name $mode [list $margin $group]
        }
      }
    }
  }
  foreach name [dict keys $need] {
    set modes_needed [dict get $need $name]
    set class neither
    set group ""
    set least ""
    foreach mode $modes {
      if { [dict exists $modes_needed $mode] } {
        lassign [dict get $modes_needed $mode] margin mode_group
        if { $class eq "neither" && $margin < $repair_margin } {
          set class [dict get { func function shift shift } $mode]
          set group $mode_group
        }
        if { $least eq "" || $margin < $least } {
          set least $margin
          set least_group $mode_group
        }
      }
    }
    if { $class eq "neither" } {
      set group [expr { $least eq "" ? "untimed" : $least_group }]
    }
    set key [list $class $group]
    set sum [expr { [dict exists $classes $key] ? [dict get $classes $key] : {0 0.0} }]
    dict set classes $key [list [expr { [lindex $sum 0] + 1 }] [expr { [lindex $sum 1] + [dict get $areas $name] }]]
  }
  dict set by_class $level $classes
  dict for { key sum } $classes {
    puts [format "     hold buffers %s: %-8s %-36s %5d, %8.2f um2" $level [lindex $key 0] \
      [expr { [lindex $key 1] eq "untimed" ? "no timed path" : [dict get $group_names [lindex $key 1]] }] {*}$sum]
  }
}

# the table
proc literal { text } {
  return "``$text``"
}
proc row { cells } {
  set text "   * - [lindex $cells 0]\n"
  foreach cell [lrange $cells 1 end] {
    append text "     - $cell\n"
  }
  return $text
}
proc slack_text { slack group } {
  set text [format %+.1f $slack]
  if { $group in $::estimated } {
    append text " (e)"
  }
  return $text
}
# a level's parasitics, as the project's path with the corner left open
proc parasitics_text { level } {
  set path [lindex [dict get $::data $level,func,SS parasitics] 0]
  regsub {^.*/(build/)} $path {\1} path
  regsub {SS\.spef$} $path {CORNER.spef} path
  return [literal $path]
}

# A grade other than the 1.0 GHz part's is named by its qclk rate.
set grade [expr { [info exists ::env(CHECK_GRADE)] && $::env(CHECK_GRADE) ne "" ? $::env(CHECK_GRADE) : "g10" }]
set title "Hold closure"
set layouts "the final layouts of run $run"
set constraints "the committed constraints of each mode"
if { $grade ne "g10" } {
  set table [interp create]
  if { [catch {
    $table eval [list set speed_grade $grade]
    $table eval [list source [file join [file dirname [info script]] .. constraints grades.tcl]]
    $table eval { grade qclk_period }
  } period] } {
    puts "FAIL grade table: $period"
    exit 1
  }
  interp delete $table
  set rate [format "%.1f GHz" [expr { 1000.0 / $period }]]
  set title "Hold closure of the $rate grade"
  set layouts "the $rate grade's final layouts of run $run"
  set constraints "the grade's committed constraints of each mode (speed grade $grade)"
}

set rst ".. Generated by scripts/hold_table.tcl from the sessions of scripts/hold_report.tcl (make $target); do not edit.\n\n"
append rst "$title\n[string repeat = [string length $title]]\n\n"
append rst "These are the hold figures of $layouts,\n"
append rst "timed by $constraints at SS, TT and FF on the final netlists,\n"
append rst "with the parasitics that sign-off extracted ([parasitics_text quad] for the\n"
append rst "quad and [parasitics_text top] for the top) and clocks propagated.\n"
append rst "The quad level is the quad alone, the top level times each quad by its\n"
append rst "timing model, and the flat view has every quad copy in place with the\n"
append rst "quad's parasitics.\n\n"
append rst "The SRAM has a typical view only, which every corner uses with a 10% derate.\n"
append rst "Figures marked (e) start or end on an SRAM pin, so they rest on that view and\n"
append rst "are estimates. Slacks are in ps.\n\n"

append rst "Worst hold slack\n----------------\n\n"
append rst ".. list-table::\n   :header-rows: 1\n\n"
append rst [row { level mode corner "slack (ps)" "endpoint group" startpoint endpoint }]
foreach level $levels {
  foreach mode $modes {
    foreach corner $corners {
      lassign [dict get $data $level,$mode,$corner worst] group slack start end
      append rst [row [list $level $mode $corner [slack_text $slack $group] [dict get $group_names $group] \
        [literal $start] [literal $end]]]
    }
  }
}
append rst "\n"

append rst "By endpoint group\n-----------------\n\n"
append rst "Each cell is the worst hold slack of the group's endpoints; a blank cell\n"
append rst "means that the group has no hold path there.\n\n"
foreach level $levels {
  append rst ".. list-table:: $level\n   :header-rows: 1\n\n"
  set header [list "endpoint group"]
  foreach mode $modes {
    foreach corner $corners {
      lappend header "$mode $corner"
    }
  }
  append rst [row $header]
  foreach { group name } $group_names {
    set cells [list $name]
    set any 0
    foreach mode $modes {
      foreach corner $corners {
        set groups [dict get $data $level,$mode,$corner groups]
        if { [dict exists $groups $group] } {
          lappend cells [slack_text [lindex [dict get $groups $group] 0] $group]
          set any 1
        } else {
          lappend cells ""
        }
      }
    }
    if { $any } {
      append rst [row $cells]
    }
  }
  append rst "\n"
}

append rst "Hold buffers\n------------\n\n"
append rst "Hold buffers are counted in the final netlists as the cell-share check counts\n"
append rst "them: cells named hold<N> by the repair and the kit's delay cells, over the\n"
append rst "standard-cell area without taps, fillers, decaps, SRAMs and quads. Unused\n"
append rst "spare cells (every input tied, no output load) count in the cell area and\n"
append rst "never as hold buffers. The flat view counts the top with its four quad\n"
append rst "copies, and has no limit of its own.\n\n"
append rst ".. list-table::\n   :header-rows: 1\n\n"
append rst [row { level "hold buffers" "area (um2)" "cell area (um2)" share limit "unused spares" }]
foreach level $levels {
  lassign [dict get $shares $level] cell_count cell_area hold_count hold_area share spare_count
  set limit [expr { [dict exists $share_limit $level] ? "under [format %.0f [dict get $share_limit $level]]%" : "none" }]
  append rst [row [list $level $hold_count [format %.2f $hold_area] [format %.2f $cell_area] \
    [format %.2f%% $share] $limit $spare_count]]
}
append rst "\n"

append rst "By class\n--------\n\n"
append rst "A hold buffer serves a mode when a path through it, at some corner, would\n"
append rst "fall below the hold repair's margin of [format %.0f $repair_margin] ps without the run of hold buffers\n"
append rst "that it sits in, that is, when the path's slack less the run's delay is under\n"
append rst "that margin. It counts as function repair when function needs it, as shift\n"
append rst "repair when only scan shift does, and as neither when no mode needs it on\n"
append rst "this layout. Its endpoint group is that of the worst such path. Note that\n"
append rst "hold into the scan inputs (SI) is timed in function too, so buffers on the\n"
append rst "chains count as function repair. Buffers of the quad are classed in the\n"
append rst "quad's own timing, and the flat view holds four copies of them.\n\n"
foreach level { quad top } {
  append rst ".. list-table:: $level\n   :header-rows: 1\n\n"
  append rst [row { serves "endpoint group" "hold buffers" "area (um2)" }]
  foreach class { function shift neither } {
    foreach group [concat [dict keys $group_names] untimed] {
      set key [list $class $group]
      if { [dict exists $by_class $level $key] } {
        lassign [dict get $by_class $level $key] count area
        set name [expr { $group eq "untimed" ? "no timed path" : [dict get $group_names $group] }]
        append rst [row [list $class $name $count [format %.2f $area]]]
      }
    }
  }
  append rst "\n"
}

set channel [open $output.new w]
puts -nonewline $channel $rst
close $channel
file rename -force $output.new $output
puts "table: $output"

if { $failed > 0 } {
  puts "hold report: FAIL"
  exit 1
}
puts "hold report: every level, mode and corner passed"
