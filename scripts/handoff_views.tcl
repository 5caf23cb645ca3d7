# Timing view of the released top in the one corner loaded, from its routed
# DEF (VIEW_DEF, with VIEW_LEFS) on that corner's extracted parasitics
# (VIEW_SPEF), and its LEF with the slow corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 931 "Write the views with one corner loaded, not $corner."
}

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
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

# what the views were made from, which the hand-off checks compare with the
# released layout
foreach { kind file } [list def $::env(VIEW_DEF) spef $::env(VIEW_SPEF)] {
  puts "view source $kind [lindex [exec sha256sum $file] 0] [file normalize $file]"
}
