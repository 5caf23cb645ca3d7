# Hold in scan shift on the built tree: the shift constraints in place of the
# functional ones, hold repair alone, then legal places again
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

# Port budgets of shift count from the built tree too.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Shift paths (scan data, and resets and handshake inputs timed against the
# scan clock) get hold buffers here; the functional setup of those inputs
# keeps hundreds of ps in hand, and shift has a 10 ns period.
# Output ports' shift hold reads worse here, on estimated wires, than at
# sign-off by a measured amount (SHIFT_OUTPUT_HOLD_RELIEF), which their
# repair takes back.
if { [info exists ::env(SHIFT_OUTPUT_HOLD_RELIEF)] } {
  set_output_delay {*}$::outside -min $::env(SHIFT_OUTPUT_HOLD_RELIEF) [all_outputs]
}
report_worst_slack -min
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose {*}$::env(HOLD_REPAIR_ARGS)

# The functional repairs that follow would take these buffers out again,
# since function has no hold check on those inputs.
set kept 0
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::report "Shift hold: $kept buffers kept."
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

orfs_write_db $::env(RESULTS_DIR)/4_2_cts_shift.odb
