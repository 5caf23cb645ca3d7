# After global routing: setup and hold repair on the global routes, then
# the changed nets again. The top leaves out repair_design here, whose
# buffering of nets over the blocks (about 10,000 buffers) overflowed the
# routes; the quad keeps it (GRT_REPAIR_DESIGN = 1), as the stock step does.
estimate_parasitics -global_routing
global_route -start_incremental
if { [info exists ::env(GRT_REPAIR_DESIGN)] && $::env(GRT_REPAIR_DESIGN) } {
  repair_design_helper
}
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
