# Scan swap: each flop becomes its scan twin, with scan_en on SE
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] netlist_util.tcl]
load_design 2_4_floorplan_pdn.odb 2_1_floorplan.sdc

set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
if { $enable_port eq "NULL" } {
  utl::error FLW 910 "The design has no scan_en port."
}
set enable [$enable_port getNet]
if { $enable eq "NULL" } {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# The kit's scan flops have other pins than the plain ones, so each flop is
# rebuilt under its own name and in its fence rather than swapped in place.
set swapped 0
set inverted 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin_name [$master getName]]
  if { $twin_name eq "" } {
    if { [is_register [$master getName]] && ![regexp {^ICG} [$master getName]] } {
      dict incr kept [$master getName]
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if { $twin eq "NULL" } {
    utl::error FLW 911 "Scan twin $twin_name of [$inst getName] is not in the libraries."
  }

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set invert [scan_twin_inverts [$master getName]]
  set output [[$inst findITerm [expr { $invert ? "Q" : "QN" }]] getNet]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  if { $region ne "NULL" } {
    $region addInst $flop
  }
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $enable
  if { $invert } {
    # Q flop: the twin's QN through an inverter of the same threshold
    regexp {_(ASAP7_75t_[A-Z]+)$} $twin_name -> library
    set inverse [odb::dbNet_create $block "${name}_qn"]
    [$flop findITerm QN] connect $inverse
    set inverter [odb::dbInst_create $block [$db findMaster "INVx2_$library"] "${name}_q"]
    [$inverter findITerm A] connect $inverse
    if { $output ne "NULL" } {
      [$inverter findITerm Y] connect $output
    }
    incr inverted
  } elseif { $output ne "NULL" } {
    [$flop findITerm QN] connect $output
  }
  incr swapped
}
global_connect

utl::report "Scan swap: $swapped flops now scan flops, $inverted of them with an inverter."
dict for { master count } $kept {
  utl::report "Scan swap: $count $master have no scan twin and stay off the chains."
}

orfs_write_db $::env(RESULTS_DIR)/2_floorplan.odb
file copy -force $::env(RESULTS_DIR)/2_1_floorplan.sdc $::env(RESULTS_DIR)/2_floorplan.sdc
