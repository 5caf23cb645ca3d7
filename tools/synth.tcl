# Synthesis of one level: gatesyn tools/synth.tcl LEVEL LANES_PER_QUAD OUT
lassign $argv level lanes out
set root [file normalize [file dirname [info script]]/..]

set_thread_count 4

# libraries
# SS corner, RVT with LVT and SLVT allowed. The register file comes last
# because the first library sets the time unit (ps) and its own is ns.
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $libdir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]
}
read_liberty $libdir/fakeregfile_64x64.lib

# cells barred
# The platform's list, and the flops with a true output, which have no scan
# twin (every scan flop of the kit has QN only).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# sources: every RTL file but the register file's simulation model
set sources [lsort [glob $root/rtl/*.sv]]
set sources [lsearch -all -inline -not $sources */fakeregfile_64x64.sv]
# LANES_PER_QUAD given empty keeps the RTL's own value
set options [list -top $level]
if {$lanes ne ""} {
  lappend options -parameter LANES_PER_QUAD=$lanes
}
if {$level eq "vborx"} {
  lappend options -blackbox vborx_quad
}
read_rtl {*}$options $sources

# registers stay as written, so that sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $root/constraints/${level}_func.sdc

file mkdir $out
synthesize -stages $out/stages
write_netlist $out/synth.v
write_reference -findings $out/reference.findings $out/reference.v
report_cell_usage > $out/cell_usage.txt
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt

# cell counts by kind and threshold voltage
set counts [dict create cells 0 flops 0 latches 0 buffers 0 ties 0 macros 0 slvt 0 lvt 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $ref]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  switch -glob -- $ref {
    DFF* - SDF* { dict incr counts flops }
    DHL* - DLL* { dict incr counts latches }
    BUF* - HB*  { dict incr counts buffers }
    TIE*        { dict incr counts ties }
  }
  switch -glob -- $ref {
    *_SL { dict incr counts slvt }
    *_L  { dict incr counts lvt }
  }
}
dict set counts logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set report [open $out/counts.txt w]
puts $report "level $level"
puts $report "lanes_per_quad [expr {$lanes eq "" ? "default" : $lanes}]"
dict for {name value} $counts { puts $report "$name $value" }
close $report
