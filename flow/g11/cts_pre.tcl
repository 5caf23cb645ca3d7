# Grade clock tree, before it is built: the 1.0 GHz steps, then a buffer at
# every SRAM read clock pin
source [file join [file dirname [info script]] .. cts_pre.tcl]

# The read ports take the rising edge, so no inverter is hung at their pins
# after the tree, and a tap that drove two 25 fF pins over its wire had up to
# 255 ps of slew. A buffer at each pin takes the pin's load off the tap, as
# the inverter does in the 1.0 GHz part, and the tap is hung on its input.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(G11_SRAM_CLOCK_BUFFER)]
set entries {}
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin clock inverted
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_[incr count]]
  set net [odb::dbNet_create $block sram_clock_pin_$count]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend entries [list [$buffer getName] A $clock $inverted]
}
set ::sram_clock_pins $entries
utl::report "Clock tree: $count SRAM clock pins behind a buffer of their own."
