# Quad abstract from the routed database: the timing model of the one corner
# loaded, on extracted wires, and with the slow corner the LEF. The
# constraints are those of the views (VIEW_SDC), which leave the mode free,
# so that the model holds the arcs and checks of function and scan shift.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The timer sees the extracted wires only once they are read back as SPEF;
# without that the models left wire delay out, and the top read hold into
# the quads up to 26 ps better than flat timing.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_abstract_$::env(CORNERS).spef
write_spef $spef
read_spef $spef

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
