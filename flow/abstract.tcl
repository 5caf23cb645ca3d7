# Quad abstract from the routed database: the timing model of the one corner
# loaded, on extracted wires, and with the slow corner the LEF
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_abstract.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The top adds its own clock latency to the model's
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 930 "Write the abstract with one corner loaded, not $corner."
}
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -corner $corner -library_name vborx_quad_$corner \
  $::env(ABSTRACT_DIR)/vborx_quad_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/vborx_quad.lef
}
