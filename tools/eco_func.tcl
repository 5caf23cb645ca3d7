# ECO on the routed layout, functional constraints: setup and hold
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# No slew and load repair here: the static mode pins have trees of their
# own from the clock tree stage, and this repair's round at the top, taken
# for limits of its own that sign-off does not hold, cost the SRAM read data
# 14 ps of setup (top 32: +14.5 to +0.9 ps in the repair's reading).
remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing -exact

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read: on the extracted routes,
# as sign-off picks it. Read before extraction, the pick came from wireless
# arrivals, and the frame-memory inputs' shift hold read 5 ps better than
# with the routed pick and 11 ps better than sign-off (top 43: +6.2, +1.1
# and -4.6 ps at FF); every repair below prices all nets exactly for that
# reason too, where its quick pricing read the same path at +0.4 ps.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
repair_routed_timing -rounds 2 -hold_margin $::env(ECO_HOLD_MARGIN) \
  -hold_args $::env(HOLD_REPAIR_ARGS) \
  -skip_design -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
report_worst_slack -max
report_worst_slack -min

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_func.odb
