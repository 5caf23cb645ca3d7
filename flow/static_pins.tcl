# Trees of the static mode pins by placement: the buffers that drive each
# pin's loads are removed and the net is buffered again from the cells'
# places, so that each leaf serves one neighbourhood.
set block [ord::get_db_block]
foreach port_name $::env(STATIC_PIN_TREES) {
  set bterm [$block findBTerm $port_name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    utl::error FLW 920 "Static pin tree: no net on port $port_name."
  }

  # buffers of the present tree, breadth first from the port
  set tree {}
  set nets [list [$bterm getNet]]
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] } {
          lappend tree [$inst getName]
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set nets $next
  }
  if { [llength $tree] > 0 } {
    remove_buffers {*}$tree
  }
  set net [$bterm getNet]
  utl::report "Static pin tree: [llength $tree] buffers removed, [llength [$net getITerms]] loads on $port_name."

  # a port buffer, then the tree. The port is held by case analysis in
  # both modes, so the repair sees its net only with the constant lifted.
  set port_buffer [inserted_instance [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) \
    -net [$net getName] -buffer_name ${port_name}_port -net_name ${port_name}_tree]]
  # The kit's delay cells are kept out of the tree, where they would serve
  # no timed path and count as hold buffers (97 of them at top 35).
  unset_case_analysis [get_ports $port_name]
  estimate_parasitics -placement
  set_dont_use [get_lib_cells */HB*]
  repair_design -slew_margin $::env(STATIC_PIN_SLEW_MARGIN)
  unset_dont_use [get_lib_cells */HB*]
  set_dont_use $::env(DONT_USE_CELLS)
  set_case_analysis 0 [get_ports $port_name]
  # the repair may size the port buffer; later repairs keep it
  $port_buffer setDoNotTouch 1

  # new tree, counted by level
  set levels {}
  set nets [list [$bterm getNet]]
  while { [llength $nets] > 0 } {
    set next {}
    set count 0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
          incr count
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    if { $count > 0 } {
      lappend levels $count
    }
    set nets $next
  }
  utl::report "Static pin tree of $port_name: buffers by level $levels."
}
