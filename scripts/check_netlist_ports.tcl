# The hand-off netlist's ports against the hand-off LEF's signal pins, bit
# by bit, with their directions (tclsh check_netlist_ports.tcl NETLIST LEF).
# Supply pins are in the LEF alone, since the netlist has no supply ports.
# Exits 1 on any difference.
lassign $argv netlist_file lef_file

proc read_file { name } {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# LEF: the first macro's pins, name -> {direction use}
set pins [dict create]
set pin ""
set design ""
foreach line [split [read_file $lef_file] "\n"] {
  if { $design eq "" && [regexp {^\s*MACRO (\S+)} $line -> name] } {
    set design $name
  } elseif { [regexp {^\s*PIN (\S+)} $line -> name] } {
    set pin $name
    dict set pins $pin {"" SIGNAL}
  } elseif { $pin ne "" && [regexp {^\s*DIRECTION (\S+)} $line -> direction] } {
    dict set pins $pin [list [string tolower $direction] [lindex [dict get $pins $pin] 1]]
  } elseif { $pin ne "" && [regexp {^\s*USE (\S+)} $line -> use] } {
    dict set pins $pin [list [lindex [dict get $pins $pin] 0] $use]
  } elseif { [regexp {^\s*END (\S+)} $line -> name] && $name eq $pin } {
    set pin ""
  }
}
if { $design eq "" || [dict size $pins] == 0 } {
  puts "FAIL no macro with pins in $lef_file"
  exit 1
}

# netlist: the declarations of the module named like the macro
set ports [dict create]
set inside 0
foreach line [split [read_file $netlist_file] "\n"] {
  if { [regexp {^\s*module\s+(\S+)} $line -> name] } {
    set inside [expr { $name eq $design }]
  } elseif { $inside && [regexp {^\s*endmodule} $line] } {
    break
  } elseif { $inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction msb lsb name] } {
    if { $msb eq "" } {
      dict set ports $name $direction
    } else {
      for { set bit [expr { min($msb, $lsb) }] } { $bit <= max($msb, $lsb) } { incr bit } {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
}
if { [dict size $ports] == 0 } {
  puts "FAIL no module $design with ports in $netlist_file"
  exit 1
}

set failed 0
set supplies 0
dict for { name entry } $pins {
  lassign $entry direction use
  if { $use in {POWER GROUND} } {
    incr supplies
    continue
  }
  if { ![dict exists $ports $name] } {
    puts "FAIL $name: a pin of the LEF, no port of the netlist"
    incr failed
  } elseif { [dict get $ports $name] ne $direction } {
    puts "FAIL $name: $direction in the LEF, [dict get $ports $name] in the netlist"
    incr failed
  }
}
dict for { name direction } $ports {
  if { ![dict exists $pins $name] } {
    puts "FAIL $name: a port of the netlist, no pin in the LEF"
    incr failed
  }
}

puts "$design: [dict size $ports] port bits in $netlist_file, [dict size $pins] pins in $lef_file ($supplies of them supplies)"
if { $failed > 0 } {
  puts "FAIL $failed differences between the netlist's ports and the LEF's pins"
  exit 1
}
puts "pass every port bit of the netlist is a signal pin of the LEF with the same direction, and every signal pin a port"
