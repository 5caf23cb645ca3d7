# ECO on the routed layout, shift constraints: hold on extracted wires,
# where the routes took some of what the tree stage left in hand
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_func.odb

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Only shift paths miss here (scan data, and resets and handshake inputs
# timed against the scan clock); function has no hold check on them, and
# their functional bounds keep hundreds of ps in hand.
remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES)

report_worst_slack -min
repair_routed_timing -rounds 2 -skip_design -hold_margin $::env(ECO_HOLD_MARGIN) \
  -hold_args $::env(HOLD_REPAIR_ARGS) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_worst_slack -min
report_worst_slack -max

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
