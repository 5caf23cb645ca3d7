# After the clock tree: SRAM clock pins back on the tree, port budgets
# against the built tree, then setup and hold repair at both corners
source [file join [file dirname [info script]] clock_util.tcl]

set block [ord::get_db_block]

# SRAM clock pins, each with an inverter of its own where its clock was
# inverted (the read ports take the falling edge). A read takes 240 ps, and
# the falling edge is slower through the tree than the rising one, so the
# read clocks tap the tree some levels above its leaves: from a leaf the
# read data missed setup by 58 ps.
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin clock inverted
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set leaf [tree_leaf_net [clock_root_net $clock] $inst]
  for { set level 0 } { $level < $::env(SRAM_CLOCK_TAP_LEVEL) } { incr level } {
    set leaf [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  }
  if { $inverted } {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_INVERTER)] \
      sram_clock_inverter_[incr count]]
    set net [odb::dbNet_create $block sram_clock_[incr count]]
    $net setSigType CLOCK
    [$inverter findITerm A] connect $leaf
    [$inverter findITerm Y] connect $net
    $iterm connect $net
    set box [$iterm getBBox]
    $inverter setLocation [$box xMin] [$box yMin]
    $inverter setPlacementStatus PLACED
  } else {
    $iterm connect $leaf
  }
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
  lassign $::env(SCAN_TRUNK) port tolerance step root_cell repeater_cell delay_cell
  build_scan_trunk $port $tolerance $step $root_cell $repeater_cell $delay_cell \
    [below_mux_latencies $::env(ROOT_CLOCKS)]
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
estimate_parasitics -placement
report_clock_tree_summary

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree_summary
