# Netlist procedures shared by the floorplan, scan and check scripts

# Scan twin of a flop master, or "" where the kit has none.
# DFFHQN/DFFLQN keep their drive; the Q flops get the strongest twin and an
# inverter, because every ASAP7 scan flop has only QN.
proc scan_twin_name { master_name } {
  if { [regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive lib] } {
    return "SDF${edge}x${drive}_${lib}"
  }
  if { [regexp {^DFF([HL])Qx4_(ASAP7_75t_[A-Z]+)$} $master_name -> edge lib] } {
    return "SDF${edge}x4_${lib}"
  }
  return ""
}

proc scan_twin_inverts { master_name } {
  return [regexp {^DFF[HL]Qx4_} $master_name]
}

proc is_scan_flop { master_name } {
  return [regexp {^SDF[HL]x[0-9]+_} $master_name]
}

proc is_falling_flop { master_name } {
  return [regexp {^(SDFL|DFFL)} $master_name]
}

proc is_register { master_name } {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]
}

# Share of the core that taps take: one every TAP_DISTANCE along each row,
# and about as many again as end caps where rows stop.
proc tap_share { } {
  set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr { 2.0 * [$tap getWidth] / $dbu / $::env(TAP_DISTANCE) }]
}

# SRAMs of a quad's band: two rows, and as many columns as that needs, so
# the band keeps the height of two SRAMs at 3, 4 or 5 lanes. At 3 lanes the
# south row holds one SRAM, at 5 lanes the north row holds three.
proc sram_grid { lanes } {
  set columns [expr { max(1, ($lanes + 1) / 2) }]
  set rows [expr { ($lanes + $columns - 1) / $columns }]
  return [list $rows $columns]
}

proc master_area_um2 { master } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# Clock ports that reach a cell's clock pin, through buffers, inverters,
# clock gates and muxes.
proc clock_sources { iterm } {
  set sources {}
  set seen [dict create]
  set pending [list [$iterm getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        lappend sources [$bterm getName]
      }
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      # a register passes on only its clock, so a clock gate's enable or a
      # divider's data never counts as a clock source
      set register [is_register [[$inst getMaster] getName]]
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          if { $register && [[$input getMTerm] getName] ne "CLK" } {
            continue
          }
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $sources]
}

# Functional clock of a flop: the clock ports that reach it, less the scan
# clock, which every root mux also passes.
proc flop_domain { inst clock_ports scan_clock } {
  set clk [$inst findITerm CLK]
  set domains {}
  foreach port [clock_sources $clk] {
    if { $port ne $scan_clock && [lsearch -exact $clock_ports $port] >= 0 } {
      lappend domains $port
    }
  }
  return $domains
}

# A flop may end a chain only when the few gates in front of its data input
# reach no port, macro or flop of another clock. A first synchronizer stage
# fails this, so the scan output never hangs on a crossing; logic deeper
# than depth_limit gates is taken as the flop's own.
proc takes_own_clock_only { inst domain clock_ports scan_clock depth_limit } {
  set seen [dict create]
  set pending [list [list [[$inst findITerm D] getNet] 0]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending end] net depth
    set pending [lrange $pending 0 end-1]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    if { [llength [$net getBTerms]] > 0 } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "INPUT" } {
          return 0
        }
      }
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if { [$master isBlock] } {
        return 0
      }
      if { [is_register [$master getName]] } {
        if { [flop_domain $source $clock_ports $scan_clock] ne [list $domain] } {
          return 0
        }
        continue
      }
      if { $depth >= $depth_limit } {
        continue
      }
      foreach input [$source getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend pending [list [$input getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return 1
}

# Whether a net reaches a port that matches the pattern through at most three
# gates, forward to outputs or back to inputs; buffers and inverters count
# for none. A first-stage register of an input bus has the bus a few gates
# before its D, a last-stage register of an output bus a few gates after QN.
proc near_port { net pattern forward } {
  set pending [list [list $net 0]]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [is_register [$master getName]] } {
        continue
      }
      set buffer [regexp {^(BUF|HB|INV)} [$master getName]]
      set next [expr { $buffer ? $depth : $depth + 1 }]
      if { $next > 3 || [llength $pending] > 2000 } {
        continue
      }
      if { $forward && [$iterm isInputSignal] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] } {
            lappend pending [list [$out getNet] $next]
          }
        }
      } elseif { !$forward && [$iterm isOutputSignal] } {
        foreach in [$inst getITerms] {
          if { [$in isInputSignal] } {
            lappend pending [list [$in getNet] $next]
          }
        }
      }
    }
  }
  return 0
}
