# Netlist of a placed database for the equivalence check: laypnr -exit placed_netlist.tcl
read_db $::env(PLACED_ODB)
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
write_verilog -remove_cells $physical $::env(PLACED_NETLIST)

# The RTL ties the scan outputs, so the copy that is proved drops those ports
# and keeps the chain ends as internal nets.
set removed 0
foreach bterm [$block getBTerms] {
  if { [string match {scan_out\[*\]} [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if { $removed == 0 } {
  error "the placed design has no scan_out port"
}
write_verilog -remove_cells $physical $::env(PLACED_SCANLESS)
puts "placed netlist: [llength [$block getInsts]] instances, [llength $physical] physical-only masters left out, $removed scan outputs dropped from the copy"
