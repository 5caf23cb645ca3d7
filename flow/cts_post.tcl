# After the clock tree: SRAM clock pins back on the tree, port budgets
# against the built tree, then setup and hold repair at both corners
source [file join [file dirname [info script]] clock_util.tcl]

set block [ord::get_db_block]

# SRAM clock pins, with an inverter of their own where the tap's polarity is
# not that of the clock that reached them (the read ports take the falling
# edge). A read takes 240 ps, and the falling edge is slower through the
# tree than the rising one, so the read clocks tap the tree above its
# leaves: from a leaf the read data missed setup by 58 ps. Every tap stands
# at the same depth below the clock's root, on a cell of its own: counted up
# from the leaves, taps had landed on the cclk root buffer itself (22 loads,
# a 104 ps edge and +4.1 ps of setup on the read data), and one branch net
# that took ten SRAMs had a 144 ps edge. A tap buffer for five SRAMs and
# an inverter at each put the read clock 80 ps behind the registers' leaves
# (-1.5 ps at SS, top 29), and an inverter driving three SRAM pins had a
# 170 ps edge, so each tap buffer serves two SRAMs. Placed among its SRAMs,
# a tap buffer took 89 ps, most of it the root's wire out to it (top 31),
# and beside the root buffer the far taps' edges reached 109 ps, so the tap
# buffers stand halfway.
set taps {}
if { [llength $::sram_clock_pins] > 0 } {
  set taps [sram_clock_taps $::sram_clock_pins $::env(SRAM_CLOCK_TAP)]
}
set count 0
foreach entry $::sram_clock_pins tap $taps {
  lassign $entry inst_name pin clock inverted
  lassign $tap net tap_inverted
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if { $inverted != $tap_inverted } {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_INVERTER)] \
      sram_clock_inverter_[incr count]]
    set inverted_net [odb::dbNet_create $block sram_clock_[incr count]]
    $inverted_net setSigType CLOCK
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted_net
    set box [$iterm getBBox]
    $inverter setLocation [$box xMin] [$box yMin]
    $inverter setPlacementStatus PLACED
    set net $inverted_net
  }
  $iterm connect $net
}
if { [llength $::sram_clock_pins] > 0 } {
  check_sram_clock_taps $taps $::env(SRAM_CLOCK_TAP)
}


# Every functional tree to one common insertion below its root mux; a
# quad's insertion counts as its timing model gives it.
if { [info exists ::env(ROOT_CLOCKS)] } {
  set ::quad_latency [block_clock_latency [lindex $::env(QUAD_SLOW_LIB) 0] qclk]
  match_clock_roots $::env(ROOT_CLOCKS) 10 $::env(CLOCK_DELAY_CELL)
}

# Scan clock trunk to the root muxes, each leg matched so that the sinks
# behind every mux arrive together in shift. Matched at the muxes alone,
# the quads' sinks came about 75 ps after the top's registers: the qclk
# pins stand beside their muxes, while aclk and mclk come from pins up to
# 140 um from theirs, so less of their insertion lies below the mux.
if { [info exists ::env(SCAN_TRUNK)] } {
  lassign $::env(SCAN_TRUNK) port scene tolerance step root_cell repeater_cell delay_cell
  set ::quad_latency [block_clock_latency [lindex $::env(QUAD_[string toupper $scene]_LIB) 0] qclk]
  build_scan_trunk $port $scene $tolerance $step $root_cell $repeater_cell $delay_cell \
    [below_mux_latencies $::env(ROOT_CLOCKS) $scene \
      [expr { [info exists ::env(SCAN_TRUNK_ADJUST)] ? $::env(SCAN_TRUNK_ADJUST) : {} }]]
}

# Port budgets count from the mean arrival at the registers, which the tree
# has only now set.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The quad's sample capture flops take the falling edge, and their latency
# from the clock pin must stay within a window at every corner.
if { [info exists ::env(CAPTURE_PINS)] } {
  lassign $::env(CAPTURE_PINS) port pattern floor
  delay_clock_root $port [get_pins -hierarchical $pattern] $floor $::env(CLOCK_DELAY_CELL)
}
if { [info exists ::env(STATIC_PIN_TREES)] } {
  foreach port_name $::env(STATIC_PIN_TREES) {
    place_static_inverters $port_name
  }
}
estimate_parasitics -placement
report_clock_tree_summary

repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree_summary
