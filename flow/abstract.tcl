# Quad abstract from the placed database: the timing model of the one corner
# loaded, and with the slow one the LEF
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place_abstract.sdc
estimate_parasitics -placement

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
