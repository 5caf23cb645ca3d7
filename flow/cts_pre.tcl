# Before the clock tree: clock wires estimated on M5, where the tree runs,
# the SRAM clock pins taken off the tree, and a buffer at every port
source [file join [file dirname [info script]] clock_util.tcl]

set_wire_rc -clock -layer M5

# The tree builder puts SRAMs and the quads on one macro tree, ahead of the
# registers. The SRAM clock pins are taken off here, with the polarity of
# the clock that reached them, and hung on the built tree afterwards
# (cts_post.tcl). The cells that drove only them are removed.
set ::sram_clock_pins {}
if { [info exists ::env(SRAM_CLOCK_PINS)] } {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $::env(SRAM_MASTER) } {
      continue
    }
    foreach { pin clock } $::env(SRAM_CLOCK_PINS) {
      set iterm [$inst findITerm $pin]
      if { [$iterm getNet] eq "NULL" } {
        continue
      }
      lassign [clock_polarity [$iterm getNet]] inverted chain
      lappend ::sram_clock_pins [list [$inst getName] $pin $clock $inverted]
      lappend drivers {*}$chain
      $iterm disconnect
    }
  }
  remove_unloaded $drivers
  utl::report "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off."
}

# Every port that switches meets a buffer first. Scan ports come after the
# flow's port buffering, and the clock ports meet their root cells.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getSigType] in { POWER GROUND } || $net eq "NULL" } {
    continue
  }
  # the scan clock trunk has a root buffer of its own
  if { [info exists ::env(SCAN_TRUNK)] && [$bterm getName] eq [lindex $::env(SCAN_TRUNK) 0] } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  # kept, and fenced where it lands in a fence (the AFE ports' in the strip)
  if { $bare } {
    keep_cell [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] \
      -buffer_name port_buffer -net_name port_buffer]
    incr buffered
  }
}
utl::report "Port buffers: $buffered added."

# the static mode pins' buffers by place, before the tree (top)
if { [info exists ::env(STATIC_PIN_TREES)] } {
  source [file join [file dirname [info script]] static_pins.tcl]
}
