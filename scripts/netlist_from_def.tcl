# Netlist of one level from its DEF, for the project's own checks, in the
# open tool: CHECK_LEFS, CHECK_DEF, NETLIST_FILE, and optionally SPARES_FILE
# (the unused spare cells, a name and master a line; with UNSCANNED_FILE the
# flops that it lists too, each marked unscanned), SPEF_FILE with
# CHECK_LIBS and CHECK_RC (parasitics estimated from the placement) and
# CHECK_EDITS, a script run on the layout before anything is written.
source [file join [file dirname [info script]] check_util.tcl]

set estimate [expr { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne "" }]

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
if { $estimate } {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
}
read_def $::env(CHECK_DEF)

if { [info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne "" } {
  source $::env(CHECK_EDITS)
}

write_verilog $::env(NETLIST_FILE)
puts "netlist: $::env(CHECK_DEF) -> $::env(NETLIST_FILE)"

if { [info exists ::env(SPARES_FILE)] && $::env(SPARES_FILE) ne "" } {
  set spares [unused_spares]
  set file [open $::env(SPARES_FILE).new w]
  dict for { name master } $spares {
    puts $file [list $name $master]
  }
  lassign [unscanned_flops] unscanned unknown
  if { [llength $unknown] > 0 } {
    puts "FAIL $::env(UNSCANNED_FILE) lists [llength $unknown] names that are no scan flop of the layout,\
      such as [lindex $unknown 0]"
    exit 1
  }
  foreach name $unscanned {
    set inst [[ord::get_db_block] findInst $name]
    puts $file [list $name [[$inst getMaster] getName] unscanned]
  }
  close $file
  file rename -force $::env(SPARES_FILE).new $::env(SPARES_FILE)
  puts "unused spares: [dict size $spares] -> $::env(SPARES_FILE)"
}

# wire parasitics from the placement, for levels without an extracted SPEF
if { $estimate } {
  source $::env(CHECK_RC)
  estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
  puts "parasitics estimated from the placement -> $::env(SPEF_FILE)"
}
