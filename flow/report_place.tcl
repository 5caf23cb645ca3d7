# Placed timing, utilization and overflow of one level
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] netlist_util.tcl]
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set path $::env(REPORT_FILE)
set report [open $path w]

# timing: setup at the slow corner, hold at the fast one
set period [get_property [lindex [all_clocks] 0] period]
foreach clock [all_clocks] {
  set period [expr { min($period, [get_property $clock period]) }]
}
set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_wns [worst_slack -min -corner fast]
puts $report [format "setup WNS (slow)   %8.1f ps  (%.1f%% of the %.0f ps period)" \
  $setup_wns [expr { 100.0 * $setup_wns / $period }] $period]
puts $report [format "setup TNS (slow)   %8.1f ps" $setup_tns]
puts $report [format "hold WNS (fast)    %8.1f ps" $hold_wns]

# Hold where it costs buffers: into the SRAMs and from the AFE samples. At
# the quad the SRAMs lie beyond the write ports.
proc worst_path_slack { args } {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return [expr { $worst eq "" ? "none" : [format "%.1f ps" $worst] }]
}

# Register to register alone, per clock: before the clock tree, paths from
# and to ports lack the insertion delay that their budgets count on.
foreach clock [all_clocks] {
  set registers [all_registers -clock $clock]
  if { [llength $registers] == 0 } {
    continue
  }
  puts $report [format "setup WNS (slow) register to register on %-6s %s" [get_name $clock] \
    [worst_path_slack -path_delay max -corner slow -from $registers -to [all_registers -data_pins]]]
}

set afe [get_ports -quiet afe*]
set srams [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *]
if { [llength $srams] > 0 } {
  set sram_pins [get_pins -of_objects $srams -filter "direction == input"]
} else {
  set sram_pins [get_ports -quiet {wr_en* wr_addr* wr_data*}]
}
puts $report "hold WNS (fast) from the AFE inputs   [worst_path_slack -path_delay min -corner fast -from $afe]"
puts $report "hold WNS (fast) into the SRAM pins    [worst_path_slack -path_delay min -corner fast -to $sram_pins]"
puts $report "setup WNS (slow) into the SRAM pins   [worst_path_slack -path_delay max -corner slow -to $sram_pins]"

# utilization: the top's counts its own cells and SRAMs over the core less the quads
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set cells 0.0
set taps 0.0
set srams 0.0
set blocks 0.0
set count 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area_um2 $master]
  if { [$master getType] eq "CORE_WELLTAP" } {
    set taps [expr { $taps + $area }]
  } elseif { [$master getName] eq "vborx_quad" } {
    set blocks [expr { $blocks + $area }]
  } elseif { [$master isBlock] } {
    set srams [expr { $srams + $area }]
  } else {
    set cells [expr { $cells + $area }]
    incr count
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
}
set free [expr { $core_area - $blocks }]
puts $report [format "cells              %8d (SLVT %.1f%%)" $count [expr { 100.0 * $slvt / $count }]]
puts $report [format "cell area          %8.1f um2, taps %.1f um2, SRAMs %.1f um2" $cells $taps $srams]
puts $report [format "core               %8.1f um2, of it quads %.1f um2" $core_area $blocks]
puts $report [format "utilization        %8.1f%% (cells, taps and SRAMs over the core less the quads)" \
  [expr { 100.0 * ($cells + $taps + $srams) / $free }]]

# global placement's last overflow, from its log
set log [open $::env(LOG_DIR)/3_3_place_gp.log]
set overflow "not found"
foreach line [split [read $log] "\n"] {
  regexp {Final overflow: ([0-9.]+)} $line -> overflow
}
close $log
puts $report "placement overflow $overflow"
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $path
report_checks -path_delay max -corner slow >> $path
report_checks -path_delay min -corner fast >> $path
