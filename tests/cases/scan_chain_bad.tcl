# Damage to a quad's chain 1 for the scan check to find: the second flop of
# the chain takes scan_in straight, so the first flop drops out, the chain
# is one flop short and its polarity turns.
set block [ord::get_db_block]

# the net that scan_in[1] reaches through the port buffers
set net [[$block findBTerm "scan_in\[1\]"] getNet]
set first ""
while { $first eq "" } {
  set next ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SI" } {
      set first $inst
    } elseif { [$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
      set next [[$inst findITerm Y] getNet]
    }
  }
  if { $first eq "" } {
    if { $next eq "" } {
      error "scan_in\[1\] reaches no scan flop"
    }
    set net $next
  }
}

set second ""
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if { [[$iterm getMTerm] getName] eq "SI" } {
    set second [$iterm getInst]
  }
}
if { $second eq "" } {
  error "[$first getName] feeds no scan flop"
}
set pin [$second findITerm SI]
$pin disconnect
$pin connect $net
puts "damage: [$second getName] takes its scan input from the net of [$first getName]"
