# ECO on the routed layout, functional constraints: the slew of the scan
# enable's nets, with setup and hold kept
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# scan_en is held by case analysis, so its nets are repaired only with
# -case_ports; at the top its routed leaves reached 0.6 ns of slew. In the
# shift session the same repair buffered long functional wires with no
# regard to their setup (-131 ps).
remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
repair_routed_timing -rounds 2 -hold_margin $::env(ECO_HOLD_MARGIN) \
  -design_args -case_ports -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_worst_slack -max
report_worst_slack -min

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_func.odb
