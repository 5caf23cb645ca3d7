# vborx_quad, constraints for its timing views (ps, fF)
#
# The top times each quad on one Liberty view per corner in both of its
# modes, so the views are written with the mode left free: test_mode and
# scan_en are not held, and an exception stands only where it holds in both
# modes. The views' arcs and checks are then the union of function's and
# scan shift's. Port delays and drive are left out: the views state the
# quad's own timing from its pins, and a driving cell would be counted into
# every arc.

# speed grade
# The flow reads a copy of this file from its results folder, so the table
# is also looked for beside the file that SDC_FILE names.
set speed_grade g10
set grade_file [file join [file dirname [info script]] grades.tcl]
if {![file exists $grade_file] && [info exists ::env(SDC_FILE)]} {
  set grade_file [file join [file dirname $::env(SDC_FILE)] grades.tcl]
}
source $grade_file

# clock: qclk in function, the scan clock in shift; the views time from the pin
create_clock -name qclk -period [grade qclk_period] [get_ports qclk]

# on-chip variation, as in both modes
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_load 4 [all_outputs]

# every input and output against the clock pin, as in shift; the top gives
# the functional budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival qclk]
set inputs [all_inputs -no_clocks]
set inputs [delete_from_list $inputs [get_ports {test_mode scan_en qrst_n}]]
set_input_delay {*}$outside 0 $inputs
set_output_delay {*}$outside 0 [all_outputs]

# The reset pin has no hold check in either mode: in function it is
# asynchronous and reaches only synchronizers; in shift the tester holds it
# deasserted. Its functional bound stays.
set_max_delay [grade quad_async_input_bound] -ignore_clock_latency -from [get_ports qrst_n]
set_false_path -hold -from [get_ports qrst_n]

# The mode pins are static in either mode.
set_false_path -from [get_ports {test_mode scan_en}]
