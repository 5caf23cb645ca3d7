# Metal-only ECO: timing around the patch, functional constraints at the slow
# corner. ECO_TIMING_MODE arrivals: release 1.2's routed top with its
# extracted parasitics, each driver's latest arrival and each input pin's
# earliest required time, for the patch derivation (ECO_TIMING_OUT).
# ECO_TIMING_MODE check: the edited DEF with wires estimated from the
# placement, the paths through the bound spares (ECO_TIMING_OUT is the report).
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_def $::env(ECO_TIMING_DEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::env(ECO_TIMING_MODE) eq "arrivals" && [file exists $::env(ECO_TIMING_SPEF)] } {
  read_spef $::env(ECO_TIMING_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# The database keeps the DEF's escaped brackets in names, so they serve as
# patterns as they are.
proc value { text } {
  if { $text eq "" || ![string is double -strict $text] } {
    return ""
  }
  return [format %.1f $text]
}

if { $::env(ECO_TIMING_MODE) eq "arrivals" } {
  set stream [open $::env(ECO_TIMING_OUT) w]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { $pin eq "" } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        set arrival [value [get_property $pin arrival_max]]
        if { $arrival ne "" } {
          puts $stream [list arrival [$net getName] $arrival]
        }
      } elseif { [$iterm isInputSignal] } {
        set required [value [get_property $pin required_max]]
        if { $required ne "" } {
          puts $stream [list required [[$iterm getInst] getName] [[$iterm getMTerm] getName] $required]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set arrival [value [get_property [get_ports [$bterm getName]] arrival_max]]
      if { $arrival ne "" } {
        puts $stream [list arrival [[$bterm getNet] getName] $arrival]
      }
    }
  }
  close $stream
  puts "arrivals: $::env(ECO_TIMING_OUT)"
  exit
}

# paths through the spares in use
set used {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend used [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
if { [llength $used] == 0 } {
  error "no spare is in use in $::env(ECO_TIMING_DEF)"
}
set stream [open $::env(ECO_TIMING_OUT) w]
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -through $used -group_path_count 1000 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    puts $stream [format "%-4s %10.1f %s" $delay $slack [get_full_name [get_property $path endpoint]]]
  }
  puts "patch $delay: [llength $paths] endpoints, worst slack [format %.1f $worst] ps"
}
close $stream
