# After global routing of the top: setup and hold repair on the global
# routes without repair_design, whose buffering of nets over the blocks
# (about 10,000 buffers) overflows the routes, then the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
