# ECO on the routed layout, shift constraints: hold on extracted wires,
# where the routes took some of what the tree stage left in hand
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_func.odb

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Only shift paths miss here (scan data, and resets and handshake inputs
# timed against the scan clock); function has no hold check on them, and
# their functional bounds keep hundreds of ps in hand.
remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Hold and removal from the ports into the synchronizers' first stages
# read worse at sign-off, one corner a session, than here with both corners
# loaded; those ports alone get more margin, by arriving earlier. They are
# asynchronous in function, so their delay costs no functional setup.
if { [info exists ::env(ECO_PORT_HOLD_MARGIN)] && $::env(ECO_PORT_HOLD_MARGIN) ne "" } {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" } {
      continue
    }
    # through the buffers and gates before it, up to twelve cells deep
    set nets [list [$bterm getNet]]
    set depth 0
    while { [llength $nets] > 0 && $depth < 12 } {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if { ![$iterm isInputSignal] || [$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
            continue
          }
          if { [regexp {_sync\.stage\\?\[0\\?\]} [$inst getName]] } {
            lappend ports [$bterm getName]
          } elseif { ![$master isSequential] && [$inst getFirstOutput] ne "NULL" } {
            set out [[$inst getFirstOutput] getNet]
            if { $out ne "NULL" } {
              lappend next $out
            }
          }
        }
      }
      set nets [lsort -unique $next]
      incr depth
    }
  }
  # and the data inputs named for it, whose port paths read alike
  if { [info exists ::env(ECO_HOLD_PORTS)] } {
    foreach pattern $::env(ECO_HOLD_PORTS) {
      foreach port [get_ports -quiet $pattern] {
        lappend ports [get_full_name $port]
      }
    }
  }
  set ports [lsort -unique $ports]
  utl::report "ECO: [llength $ports] ports get $::env(ECO_PORT_HOLD_MARGIN) ps more hold margin: $ports"
  if { [llength $ports] > 0 } {
    set_input_delay {*}$::outside -min [expr { -$::env(ECO_PORT_HOLD_MARGIN) }] [get_ports $ports]
  }
}
report_worst_slack -min
repair_routed_timing -rounds 2 -skip_design -hold_margin $::env(ECO_HOLD_MARGIN) \
  -hold_args $::env(HOLD_REPAIR_ARGS) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_worst_slack -min
report_worst_slack -max

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
