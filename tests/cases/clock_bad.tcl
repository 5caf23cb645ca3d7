# Damage to a quad's clock tree for the clock check to find: eight delay
# cells in front of the clock pin of one falling-edge capture flop, which
# push it out of its insertion window and spread the skew.
set block [ord::get_db_block]
set db [ord::get_db]
set delay [$db findMaster HB4xp67_ASAP7_75t_R]

set flop ""
foreach inst [$block getInsts] {
  if { [string match "*u_capture.captured*" [$inst getName]] } {
    set flop $inst
    break
  }
}
if { $flop eq "" } {
  error "no capture flop to damage"
}

set clock_pin [$flop findITerm CLK]
set source [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for { set k 0 } { $k < 8 } { incr k } {
  set cell [odb::dbInst_create $block $delay "clock_damage_$k"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $source
  set source [odb::dbNet_create $block "clock_damage_net_$k"]
  [$cell findITerm Y] connect $source
}
$clock_pin connect $source
puts "damage: eight delay cells in front of [$flop getName]/CLK"
