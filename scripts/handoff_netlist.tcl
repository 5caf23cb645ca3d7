# Netlist of a routed level from its DEF, without the cells that have no
# signal pin (taps, decaps, fillers): NETLIST_LEFS, NETLIST_DEF, NETLIST_FILE
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ne "POWER" && [$mterm getSigType] ne "GROUND" } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "netlist: [file normalize $::env(NETLIST_DEF)] -> $::env(NETLIST_FILE)"
