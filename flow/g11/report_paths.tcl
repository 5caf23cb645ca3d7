# Setup at the slow corner by class of path, in one mode, on the placed
# layout, on one with its clock tree (PATHS_ODB, PATHS_TREE) or on a routed
# one with its parasitics (PATHS_SPEF)
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set routed [expr { [info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne "" }]
set tree [expr { $routed || ([info exists ::env(PATHS_TREE)] && $::env(PATHS_TREE) == 1) }]
read_db $::env(RESULTS_DIR)/[expr { [info exists ::env(PATHS_ODB)] ? $::env(PATHS_ODB) : "3_place.odb" }]

# Port budgets count from the built tree where there is one.
set ::clock_tree_built $tree
read_sdc $::env(PATHS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { $tree } {
  set_propagated_clock [all_clocks]
}
if { $routed } {
  read_spef -corner slow $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
}

set report [open $::env(PATHS_REPORT) w]
set mode $::env(PATHS_MODE)

# objects of each class
set srams [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *]
set quads [get_cells -quiet -filter "ref_name == vborx_quad" *]
set flop_inputs [all_registers -edge_triggered -data_pins]
proc ports { patterns } {
  return [get_ports -quiet $patterns]
}
proc pins { cells names } {
  if { [llength $cells] == 0 } {
    return {}
  }
  return [get_pins -quiet -of_objects $cells -filter "[join [lmap name $names { string cat {name =~ } $name }] { || }]"]
}

# Each class: name, then -from, -through and -to lists. A list given as
# "all" leaves that side open.
set classes {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers [all_registers -edge_triggered -clock $name]
  if { [llength $registers] > 0 } {
    lappend classes [list "registers on $name" $registers all $flop_inputs]
  }
}
if { [llength $quads] == 0 } {
  lappend classes [list "AFE inputs" [ports afe_data*] all all]
  lappend classes [list "SRAM write outputs" all all [ports {wr_en* wr_addr* wr_data*}]]
  lappend classes [list "crossing outputs" all all \
    [ports {wr_gray* lane_bit_lock* lane_word_lock* cfg_ack cfg_want stat_ack stat_data*}]]
  lappend classes [list "asynchronous inputs" [ports {cfg_req cfg_data* stat_req qrst_n}] all all]
} else {
  lappend classes [list "AFE inputs" [ports afe*] all all]
  lappend classes [list "quad outputs" all [pins $quads {wr_* lane_* cfg_ack cfg_want stat_ack stat_data*}] all]
  lappend classes [list "quad inputs" all all [pins $quads {cfg_req cfg_data* stat_req qrst_n scan_in* scan_en test_mode}]]
  lappend classes [list "SRAM write side" all all [pins $srams {waddr_in* wdata_in* wen_in wmask_in*}]]
  lappend classes [list "SRAM read address" all all [pins $srams {raddr_in* ren_in}]]
  lappend classes [list "SRAM read data" all [pins $srams rdata_out*] all]
  lappend classes [list "pixel outputs" all all [ports {pix_data* pix_ctrl* pix_valid}]]
  lappend classes [list "AXI inputs" [ports {axi_aw* axi_w* axi_bready axi_ar* axi_rready}] all all]
  lappend classes [list "AXI outputs" all all [ports {axi_awready axi_wready axi_b* axi_arready axi_r* irq}]]
  lappend classes [list "frame-memory inputs" [ports fm_rdata_in*] all all]
  lappend classes [list "frame-memory outputs" all all [ports fm_rdata_out*]]
  lappend classes [list "asynchronous pins" [ports {qrst*_n crst_n aresetn mrst_n lockn_in}] all \
    [ports {lockn htpdn}]]
  foreach name {qclk0 qclk1 qclk2 qclk3} {
    if { [llength [get_clocks -quiet $name]] > 0 } {
      lappend classes [list "crossings $name to cclk and aclk" [get_clocks $name] all [get_clocks {cclk aclk}]]
      lappend classes [list "crossings aclk to $name" [get_clocks aclk] all [get_clocks $name]]
    }
  }
  if { [llength [get_clocks -quiet {cclk aclk}]] == 2 } {
    lappend classes [list "cclk to aclk" [get_clocks cclk] all [get_clocks aclk]]
    lappend classes [list "aclk to cclk" [get_clocks aclk] all [get_clocks cclk]]
  }
}
lappend classes [list "scan inputs" [ports scan_in*] all all]
lappend classes [list "scan outputs" all all [ports scan_out*]]

proc class_paths { from through to } {
  set options [list -path_delay max -corner slow]
  foreach {flag objects} [list -from $from -through $through -to $to] {
    if { $objects ne "all" } {
      lappend options $flag $objects
    }
  }
  return $options
}

puts $report [format "mode %s, setup at the slow corner, %s" $mode \
  [expr { $routed ? "routed, clocks propagated" : ($tree ? "wires estimated, clocks propagated" \
    : "wires estimated from the placement, clocks ideal") }]]
puts $report [format "%-36s %10s  %s" class "slack (ps)" "worst path"]
set details {}
foreach class $classes {
  lassign $class name from through to
  set searches [list [list $from $through $to]]

  # The asynchronous pins are one class with two sides, each searched alone.
  if { $name eq "asynchronous pins" } {
    set searches [list [list $from all all] [list all all $to]]
  }
  set worst ""
  foreach search $searches {
    lassign $search side_from side_through side_to
    if { $side_from eq {} || $side_through eq {} || $side_to eq {} } {
      continue
    }
    set options [class_paths $side_from $side_through $side_to]
    foreach path [find_timing_paths {*}$options -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if { $worst eq "" || $slack < [lindex $worst 0] } {
        set worst [list $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]] $options]
      }
    }
  }
  if { $worst eq "" } {
    puts $report [format "%-36s %10s" $name "no path"]
    continue
  }
  lassign $worst slack start end options
  puts $report [format "%-36s %10.1f  %s -> %s" $name $slack $start $end]
  lappend details $name $options
}

# the worst endpoints whatever their class
puts $report ""
puts $report "worst endpoints"
close $report
report_checks -path_delay max -corner slow -group_path_count 25 -format end >> $::env(PATHS_REPORT)

foreach {name options} $details {
  set report [open $::env(PATHS_REPORT) a]
  puts $report "\nworst path: $name"
  close $report
  report_checks {*}$options -group_path_count 1 -fields {fanout cap slew} -digits 1 \
    >> $::env(PATHS_REPORT)
}
