# vborx, scan shift mode (ps, fF)

# speed grade
# The flow reads a copy of this file from its results folder, so the table
# is also looked for beside the file that SDC_FILE names.
set speed_grade g10
set grade_file [file join [file dirname [info script]] grades.tcl]
if {![file exists $grade_file] && [info exists ::env(SDC_FILE)]} {
  set grade_file [file join [file dirname $::env(SDC_FILE)] grades.tcl]
}
source $grade_file

# clock
# The root muxes pass tclk to every domain, quads included.
create_clock -name tclk -period [grade tclk_period] [get_ports tclk]
set_clock_uncertainty -setup [grade tclk_setup_uncertainty] [get_clocks tclk]
set_clock_uncertainty -hold [grade hold_uncertainty] [get_clocks tclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The lane buffer has a typical view only, so it takes 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# mode
# Scan shift: tclk at every root and the chains selected. The tester holds
# every reset pin deasserted while it shifts, so the reset nets are
# constant here and take no hold repair. The resets are synchronous and
# reach only the scan flops' D side, which shift does not sample.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {qrst0_n qrst1_n qrst2_n qrst3_n crst_n aresetn mrst_n}]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# every port against tclk
# The functional clock pins are included: in shift they are only data
# pins of the deselected mux inputs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tclk]
set inputs [all_inputs -no_clocks]
set inputs [delete_from_list $inputs [get_ports {test_mode scan_en qrst0_n qrst1_n qrst2_n qrst3_n crst_n aresetn mrst_n}]]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

