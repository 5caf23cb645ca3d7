# Mean latency of each functional tree below its root mux at SS, on the
# tree stage's wire estimates (EXCESS_STAGE estimate) or on the routed layout
# with sign-off's parasitics (EXCESS_STAGE routed). The scan trunk's aclk
# adjustment rests on the difference.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_util.tcl]

set ::quad_latency [block_clock_latency [lindex $::env(QUAD_SLOW_LIB) 0] qclk]
set stage $::env(EXCESS_STAGE)
if { $stage eq "estimate" } {
  read_db $::env(RESULTS_DIR)/4_cts.odb
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if { $stage eq "estimate" } {
  estimate_parasitics -placement
} else {
  read_spef $::env(EXCESS_SPEF)
}

set report [open $::env(EXCESS_REPORT) a]
foreach clock $::env(ROOT_CLOCKS) {
  foreach iterm [[clock_root_net $clock] getITerms] {
    if { [$iterm isOutputSignal] } {
      set mux [$iterm getInst]
    }
  }
  set at_mux [pin_latency $clock "[$mux getName]/Y" slow]
  set mean [mean_sink_latency $clock slow]
  if { $at_mux eq "" || $mean == 0.0 } {
    utl::error FLW 970 "No latency of $clock at its mux or its sinks."
  }
  puts $report [format "%s %s %.1f" $stage $clock [expr { $mean - $at_mux }]]
}
close $report
