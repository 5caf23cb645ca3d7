# The top timed on the quad's Liberty against flat timing (tclsh
# compare_view_timing.tcl ABSTRACT FLAT [ABSTRACT FLAT ...]): each pair of
# result files of scripts/view_timing.tcl, one mode and corner, must agree
# on the worst slack into and out of every quad copy. Exits 1 on a
# difference beyond the tolerance, a path in one view only, or a missing or
# unreadable file.

# Tolerances (ps). Hold: the margin that each level keeps in hold repair, so
# an abstract that reads hold better than flat by more than that can let the
# chip close a path that fails. Setup: the setup uncertainty at 1.0 GHz
# (3% of the period), which a view error beyond it would use up.
set tolerance { setup 30.0 hold 10.0 }

# figures of one result file, {} where it can't be read
proc read_result { name } {
  if { ![file readable $name] } {
    puts "FAIL no result $name"
    return {}
  }
  set channel [open $name]
  set figures [dict create]
  foreach line [split [string trim [read $channel]] "\n"] {
    if { ![regexp {^(setup|hold) (into|out) (\S+) (\S+)$} $line -> check direction quad slack] ||
         ($slack ne "none" && ![string is double -strict $slack]) } {
      puts "FAIL unparsed line in $name: $line"
      close $channel
      return {}
    }
    dict set figures "$check $direction $quad" $slack
  }
  close $channel
  if { [dict size $figures] == 0 } {
    puts "FAIL $name holds no figure"
  }
  return $figures
}

set failed 0
foreach { abstract_file flat_file } $argv {
  set session [string map { abstract- "" .txt "" } [file tail $abstract_file]]
  set abstract [read_result $abstract_file]
  set flat [read_result $flat_file]
  if { [dict size $abstract] == 0 || [dict size $flat] == 0 } {
    incr failed
    continue
  }
  foreach key [lsort -unique [concat [dict keys $abstract] [dict keys $flat]]] {
    lassign $key check direction quad
    set limit [dict get $tolerance $check]
    set model [expr { [dict exists $abstract $key] ? [dict get $abstract $key] : "none" }]
    set reference [expr { [dict exists $flat $key] ? [dict get $flat $key] : "none" }]
    set label [format "%-11s %-5s %-4s %-8s" $session $check $direction $quad]
    if { $model eq "none" && $reference eq "none" } {
      puts "note $label no path in either view"
    } elseif { $model eq "none" || $reference eq "none" } {
      puts "FAIL $label paths in one view only (abstract $model, flat $reference)"
      incr failed
    } else {
      set difference [expr { $model - $reference }]
      set mark [expr { abs($difference) <= $limit ? "pass" : "FAIL" }]
      if { $mark eq "FAIL" } {
        incr failed
      }
      puts [format "%s %s abstract %8.1f  flat %8.1f  difference %+6.1f ps (within %.0f)" \
        $mark $label $model $reference $difference $limit]
    }
  }
}
if { $argv eq "" } {
  puts "FAIL no results given"
  exit 1
}
if { $failed > 0 } {
  puts "FAIL $failed figures of the abstract disagree with flat timing, or their results are missing"
  exit 1
}
puts "pass the top on the quad's Liberty agrees with flat timing within the tolerances"
