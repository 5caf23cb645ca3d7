# Damage to a layout with spare cells, for the checks that must tell an
# unused spare from a working flop: the third flop of the last chain takes
# its clock from a spare group's tie net, the third flop of the chain before
# loses its clock, and a spare flop takes logic at D while its clock stays
# tied. Every data pin of the three stays on logic. Sourced after
# scripts/check_util.tcl.
set block [ord::get_db_block]

# third flop of the chain from a scan_in port, through the port buffers
proc third_flop { port } {
  set net [[$::block findBTerm $port] getNet]
  set flops {}
  while { [llength $flops] < 3 } {
    set flop ""
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        set flop $inst
      } elseif { [$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if { $flop ne "" } {
      lappend flops $flop
      set next [[$flop findITerm QN] getNet]
    }
    if { $next eq "" || $next eq "NULL" } {
      error "the chain from $port ends after [llength $flops] flops"
    }
    set net $next
  }
  return [lindex $flops 2]
}

set chains {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
set tied [third_flop "scan_in\[[lindex $chains end]\]"]
set unclocked [third_flop "scan_in\[[lindex $chains end-1]\]"]

set spare ""
dict for { name master } [unused_spares] {
  if { [regexp {^SDF} $master] } {
    set spare [$block findInst $name]
    break
  }
}
if { $spare eq "" || $spare eq "NULL" } {
  error "no unused spare flop in the layout"
}
set tie_net [[$spare findITerm CLK] getNet]

set pin [$tied findITerm CLK]
$pin disconnect
$pin connect $tie_net
[$unclocked findITerm CLK] disconnect
set pin [$spare findITerm D]
$pin disconnect
$pin connect [[$tied findITerm D] getNet]
puts "damage: [$tied getName] clocked from [$tie_net getName], [$unclocked getName] without a clock,\
  [$spare getName] with logic at D and its clock on [$tie_net getName]"
