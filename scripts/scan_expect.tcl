# Expected shift count and polarity of every chain, as plusargs for the scan
# bench, from the stitch record of each level and the netlist it stitched.
#
#   tclsh scripts/scan_expect.tcl OUT.args RECORD NETLIST SPARES BASES [RECORD NETLIST SPARES BASES ...]
#
# SPARES lists the netlist's unused spare cells as scripts/netlist_from_def.tcl
# writes them, with the flops that are listed as unscanned marked so. BASES lists where the record's chain k shows at the simulated
# ports (k + base): {0} for the level itself, {0 4 8 12} for the four quads.
# Exits 1 when a file is missing or unreadable, or when the chains of a
# record do not hold every scan flop of its netlist but the unused spares.

proc fail { message } {
  puts "FAIL $message"
  exit 1
}

if { [llength $argv] < 5 || ([llength $argv] - 1) % 4 != 0 } {
  fail "usage: scan_expect.tcl OUT.args RECORD NETLIST SPARES BASES ..."
}
set output [lindex $argv 0]

set plusargs {}
foreach { record netlist spare_list bases } [lrange $argv 1 end] {
  foreach file [list $record $netlist $spare_list] {
    if { ![file readable $file] } {
      fail "cannot read $file"
    }
  }

  # record: "chain INDEX CLOCK F falling R rising FLOP ..."
  set chains [dict create]
  set handle [open $record]
  while { [gets $handle line] >= 0 } {
    if { [string trim $line] eq "" } {
      continue
    }
    if { ![regexp {^chain ([0-9]+) (\S+) ([0-9]+) falling ([0-9]+) rising} $line -> index clock falling rising] } {
      fail "unparsed line in $record: [string range $line 0 60]"
    }
    dict set chains $index [list $clock $falling $rising]
  }
  close $handle
  if { [dict size $chains] == 0 } {
    fail "$record lists no chain"
  }

  # Every scan flop of the netlist on some chain, but the unused spares.
  # Names are compared without escapes.
  set spares [dict create]
  set unscanned [dict create]
  set handle [open $spare_list]
  while { [gets $handle line] >= 0 } {
    if { [catch { lassign $line name master mark }] || [llength $line] ni { 2 3 }
         || ([llength $line] == 3 && $mark ne "unscanned") } {
      fail "unparsed line in $spare_list: $line"
    }
    if { [llength $line] == 3 } {
      dict set unscanned [string map {\\ {}} $name] 0
    } elseif { [regexp {^SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+$} $master] } {
      dict set spares [string map {\\ {}} $name] 0
    }
  }
  close $handle
  set flops 0
  set handle [open $netlist]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s+(\S+)} $line -> name] } {
      set name [string map {\\ {}} $name]
      if { [dict exists $spares $name] } {
        dict set spares $name 1
      } elseif { [dict exists $unscanned $name] } {
        dict set unscanned $name 1
      } else {
        incr flops
      }
    }
  }
  close $handle
  dict for { name found } [dict merge $spares $unscanned] {
    if { !$found } {
      fail "$spare_list names a flop $name that $netlist lacks"
    }
  }
  set stitched 0
  dict for { index chain } $chains {
    lassign $chain clock falling rising
    incr stitched [expr { $falling + $rising }]
  }
  if { $flops != $stitched } {
    fail "$netlist holds $flops scan flops besides [dict size $spares] unused spares and\
      [dict size $unscanned] listed unscanned flops, the chains of $record $stitched"
  }
  puts "$netlist: $flops scan flops, all on the [dict size $chains] chains of $record;\
    [dict size $spares] unused spare flops and [dict size $unscanned] listed unscanned flops on none"

  # Each flop shifts on its own edge and inverts (QN). The bench drives just
  # after a rising edge and samples there, so where falling-edge flops lead
  # the chain the first rising-edge flop takes the bit half a cycle after the
  # last falling-edge one, and the chain shows one shift fewer.
  dict for { index chain } $chains {
    lassign $chain clock falling rising
    set length [expr { $falling + $rising }]
    set shifts [expr { $falling > 0 && $rising > 0 ? $length - 1 : $length }]
    set invert [expr { $length % 2 }]
    foreach base $bases {
      set port [expr { $index + $base }]
      lappend plusargs "+shifts$port=$shifts" "+invert$port=$invert"
      puts [format "chain %2d on %-5s %4d flops (%d falling-edge): %4d shifts, %s" \
        $port $clock $length $falling $shifts [expr { $invert ? "inverted" : "true" }]]
    }
  }
}

set handle [open $output w]
puts $handle [join $plusargs "\n"]
close $handle
