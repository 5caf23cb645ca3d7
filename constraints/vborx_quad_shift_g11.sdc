# vborx_quad, scan shift mode of the 1.1 GHz grade (ps, fF)

# speed grade
# The flow reads a copy of this file from its results folder, so the table
# is also looked for beside the file that SDC_FILE names.
set speed_grade g11
set grade_file [file join [file dirname [info script]] grades.tcl]
if {![file exists $grade_file] && [info exists ::env(SDC_FILE)]} {
  set grade_file [file join [file dirname $::env(SDC_FILE)] grades.tcl]
}
source $grade_file

# clock
# In shift the qclk pin carries the top's scan clock.
create_clock -name tclk -period [grade tclk_period] [get_ports qclk]
set_clock_uncertainty -setup [grade tclk_setup_uncertainty] [get_clocks tclk]
set_clock_uncertainty -hold [grade hold_uncertainty] [get_clocks tclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# Scan shift: chains selected, and the reset pin held deasserted by the
# tester, so its net is constant and takes no hold repair.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports qrst_n]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# every port against tclk
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tclk]
set inputs [all_inputs -no_clocks]
set inputs [delete_from_list $inputs [get_ports {test_mode scan_en qrst_n}]]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
