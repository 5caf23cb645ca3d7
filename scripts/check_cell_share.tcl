# Hold-buffer share of cell area and SLVT share of cells of one level, run
# in the open tool on the level's DEF: CHECK_LEVEL (quad or top), CHECK_DEF,
# CHECK_LEFS and optionally CHECK_EDITS, a script run on the layout before
# the count. Exits 1 on a miss.
source [file join [file dirname [info script]] check_util.tcl]

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

if { [info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne "" } {
  source $::env(CHECK_EDITS)
}
set spares [unused_spares]

# the specification's limits, in percent
set level $::env(CHECK_LEVEL)
set hold_limit [dict get { quad 8.0 top 10.0 } $level]
set slvt_limit 32.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard cells of this level alone: SRAMs and quads are blocks, and taps,
# fillers and decaps carry no logic. The hold repair names its buffers
# hold<N>. The kit's delay cells (HB*) count too, except at the ports, where
# the flow's port buffers (input<N>, output<N>) may be delay cells. Unused
# spare cells count as cells, in area and in the SLVT share, but never as
# hold cells.
set cells 0
set area 0.0
set hold_named 0
set hold_delay 0
set hold_area 0.0
set slvt 0
set slvt_area 0.0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  if { ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor] } {
    puts "FAIL [$inst getName] is a $name, not a cell of the kit"
    exit 1
  }
  set cell_area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  incr cells
  set area [expr { $area + $cell_area }]
  if { $flavor eq "SL" } {
    incr slvt
    set slvt_area [expr { $slvt_area + $cell_area }]
  }
  if { [dict exists $spares [$inst getName]] } {
    incr spare_count
    set spare_area [expr { $spare_area + $cell_area }]
    continue
  }
  set named [regexp {^hold[0-9]+$} [$inst getName]]
  set delay [expr { [regexp {^HB[0-9]} $name] && ![regexp {^(input|output)[0-9]+$} [$inst getName]] }]
  if { $named || $delay } {
    incr hold_named $named
    incr hold_delay [expr { $delay && !$named }]
    set hold_area [expr { $hold_area + $cell_area }]
  }
}
if { $cells == 0 } {
  puts "FAIL no standard cell in $::env(CHECK_DEF)"
  exit 1
}

set hold_share [expr { 100.0 * $hold_area / $area }]
set slvt_share [expr { 100.0 * $slvt / $cells }]
set hold_ok [expr { $hold_share < $hold_limit }]
set slvt_ok [expr { $slvt_share <= $slvt_limit }]

puts "$level: $::env(CHECK_DEF)"
puts [format "  standard cells   %7d, %10.2f um2 (taps, fillers, decaps and blocks left out)" $cells $area]
puts [format "  unused spares    %7d, %10.2f um2 of them (cells, never hold cells)" $spare_count $spare_area]
puts [format "%s hold cells      %7d, %10.2f um2 = %5.2f%% of cell area (under %.0f%%); %d named hold*, %d more delay cells" \
  [expr { $hold_ok ? "pass" : "FAIL" }] [expr { $hold_named + $hold_delay }] $hold_area $hold_share \
  $hold_limit $hold_named $hold_delay]
puts [format "%s SLVT cells      %7d = %5.2f%% of cells (at most %.0f%%), %.2f%% of cell area" \
  [expr { $slvt_ok ? "pass" : "FAIL" }] $slvt $slvt_share $slvt_limit [expr { 100.0 * $slvt_area / $area }]]

if { !$hold_ok || !$slvt_ok } {
  exit 1
}
