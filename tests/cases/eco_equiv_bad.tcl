# Damaged copy for eco-equiv-bad: the register that holds CTRL.lock_hold[0]
# takes its own output, so it toggles on every aclk edge
set block [ord::get_db_block]
set target NULL
foreach inst [$block getInsts] {
  if { [string match {u_regs.lock_hold\[0\]*} [$inst getName]] } {
    set target $inst
  }
}
if { $target eq "NULL" } {
  error "the edited design holds no u_regs.lock_hold\[0\]"
}
set data [$target findITerm D]
set output [[$target findITerm QN] getNet]
$data disconnect
$data connect $output
puts "damaged: [$target getName] D on [$output getName]"
