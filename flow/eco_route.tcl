# Metal-only ECO: the changed nets routed around every other net's wires
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(ECO_DEF)
read_sdc $::env(ECO_SDC)

set block [ord::get_db_block]
set cells [llength [$block getInsts]]

# changed nets
set changed [dict create]
set stream [open $::env(ECO_NETS)]
foreach name [split [read $stream] "\n"] {
  set name [string trim $name]
  if { $name eq "" } {
    continue
  }
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "changed net $name is not in $::env(ECO_DEF)"
  }
  if { [$net isSpecial] } {
    error "changed net $name is a special net"
  }
  dict set changed $name $net
}
close $stream
if { [dict size $changed] == 0 } {
  error "no changed net in $::env(ECO_NETS)"
}

# Hold every other net: its shapes become special wires, which the routers
# take as fixed metal of that net. Wires of type FIXED would not serve,
# since the router moves them like any other.
set held 0
set shapes 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { [dict exists $changed [$net getName]] } {
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    continue
  }
  $net setSpecial
  incr held
  if { $wire eq "NULL" } {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}
puts "changed nets [dict size $changed], held nets $held with $shapes shapes"

# global route
source $::env(FASTROUTE_TCL)
global_route -guide_file $::env(REPORTS_DIR)/eco_route.guide \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -verbose

# A metal-only change may add no repeater or diode: ECO_ROUTE_ARGS holds the
# router's options to that end, and the cell count is compared afterwards.
set report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $report {*}$::env(ECO_ROUTE_ARGS)
set stream [open $report]
set text [read $stream]
close $stream
set violations [regexp -all -line {^violation type:} $text]
puts "routing violations: $violations"

# Where the route can't close, the held nets beside each violation are
# named: listed with the changed nets, they are routed anew on the next run.
if { $violations > 0 } {
  set units [$block getDbUnitsPerMicron]
  set areas {}
  foreach {- x1 y1 x2 y2 layer} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend areas [list $layer [expr {round(($x1 - 0.1) * $units)}] [expr {round(($y1 - 0.1) * $units)}] \
      [expr {round(($x2 + 0.1) * $units)}] [expr {round(($y2 + 0.1) * $units)}]]
  }
  set crowding {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          continue
        }
        set name [[$box getTechLayer] getName]
        foreach area $areas {
          lassign $area layer x1 y1 x2 y2
          if { $name eq $layer && [$box xMin] <= $x2 && [$box xMax] >= $x1
               && [$box yMin] <= $y2 && [$box yMax] >= $y1 } {
            lappend crowding [$net getName]
          }
        }
      }
    }
  }
  puts "held nets beside the violations: [lsort -unique $crowding]"
  error "$violations routing violations left, see $report"
}

if { [llength [$block getInsts]] != $cells } {
  error "the route added cells"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt]
if { $antennas > 0 } {
  error "$antennas antenna violations on the changed nets"
}

write_def $::env(ECO_ROUTED_DEF)
