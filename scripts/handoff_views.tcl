# Timing view of a routed level in the one corner loaded, on that corner's
# extracted parasitics (VIEW_SPEF), and its LEF with the slow corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 931 "Write the views with one corner loaded, not $corner."
}

read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The chip adds its own clock latency to the model's
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -corner $corner -library_name ${design}_$corner \
  $::env(VIEW_DIR)/${design}_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
