# Top macros: the quads in their column and each lane's SRAM in its quad's
# band, found by what they connect to
source [file join [file dirname [info script]] top_plan.tcl]

set block [ord::get_db_block]
set plan [top_plan]

# driver of an input pin, through buffers and inverters
proc source_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 8 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return $bterm
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        set inst [$driver getInst]
        if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
          set next [[$inst findITerm A] getNet]
        } else {
          return $driver
        }
      }
    }
    set net $next
  }
  return "NULL"
}

# quad q is the one whose reset comes from port qrstq_n
set quad_of [dict create]
foreach inst [instances_of $::env(QUAD_MASTER)] {
  set port [source_of [$inst findITerm qrst_n]]
  if { $port eq "NULL" || ![regexp {^qrst([0-9]+)_n$} [$port getName] -> q] } {
    utl::error FLW 943 "Quad [$inst getName] takes its reset from no qrst port."
  }
  dict set quad_of $q $inst
}

set q 0
foreach place [dict get $plan quad_places] {
  set inst [dict get $quad_of $q]
  place_macro -macro_name [$inst getName] -location $place -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr q
}

# An SRAM's lane is the quad write-enable bit that drives it.
set lanes [dict get $plan lanes]
set sram_of [dict create]
foreach inst [instances_of $::env(SRAM_MASTER)] {
  set driver [source_of [$inst findITerm wen_in]]
  if { $driver eq "NULL" || [string match *dbBTerm* $driver]
       || ![regexp {^wr_en\[([0-9]+)\]$} [[$driver getMTerm] getName] -> k] } {
    utl::error FLW 944 "SRAM [$inst getName] takes its write enable from no quad."
  }
  set q [lsearch -exact [dict values $quad_of] [$driver getInst]]
  set q [lindex [dict keys $quad_of] $q]
  dict set sram_of [expr { $q * $lanes + $k }] $inst
}

foreach place [dict get $plan sram_places] {
  lassign $place lane x y orientation
  set inst [dict get $sram_of $lane]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
