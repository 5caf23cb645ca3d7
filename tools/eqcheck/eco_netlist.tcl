# Netlist of the ECO's edited DEF for the equivalence check:
# laypnr -exit eco_netlist.tcl, with ECO_LEFS, ECO_DEF, ECO_REGISTER_MAP and ECO_NETLIST.
# With ECO_VERILOG, that netlist is read in place of the DEF (the hand-off's).
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
if { [info exists ::env(ECO_VERILOG)] && $::env(ECO_VERILOG) ne "" } {
  read_verilog $::env(ECO_VERILOG)
  link_design vborx
} else {
  read_def $::env(ECO_DEF)
}
set block [ord::get_db_block]

# cells without signal pins (taps, decaps, fillers), which no library models
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK ANALOG RESET TIEOFF SCAN} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}

# The spare flops that hold new registers take the registers' names, so that
# the check pairs them with the patched synthesis.
set stream [open $::env(ECO_REGISTER_MAP)]
set renamed 0
foreach line [split [read $stream] "\n"] {
  if { [llength $line] != 2 } {
    continue
  }
  lassign $line register spare
  set inst [$block findInst $spare]
  if { $inst eq "NULL" } {
    error "spare $spare is not in the edited design"
  }
  $inst rename $register
  incr renamed
}
close $stream

# The synthesis ties the scan outputs, so both copies drop those ports.
set removed 0
foreach bterm [$block getBTerms] {
  if { [string match {scan_out\[*\]} [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if { $removed == 0 } {
  error "the edited design has no scan_out port"
}
if { [info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne "" } {
  source $::env(ECO_EDITS)
}
write_verilog -remove_cells $physical $::env(ECO_NETLIST)
puts "eco netlist: [llength [$block getInsts]] instances, $renamed spare flops renamed, $removed scan outputs dropped"
