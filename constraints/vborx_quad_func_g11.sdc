# vborx_quad, functional mode of the 1.1 GHz grade (ps, fF)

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
create_clock -name qclk -period [grade qclk_period] [get_ports qclk]
set_clock_uncertainty -setup [grade qclk_setup_uncertainty] [get_clocks qclk]
set_clock_uncertainty -hold [grade hold_uncertainty] [get_clocks qclk]

# qclk may be high for 45 to 55% of the period at the pin, 45.5 ps either
# way at 909 ps. The half-cycle paths (sample capture and the SRAM write
# outputs) keep the 1.0 GHz part's 50 ps on top of the specified
# uncertainty, which covers that range.
set_clock_uncertainty -setup [grade half_cycle_setup_uncertainty] -rise_from [get_clocks qclk] -fall_to [get_clocks qclk]
set_clock_uncertainty -setup [grade half_cycle_setup_uncertainty] -fall_from [get_clocks qclk] -rise_to [get_clocks qclk]
set_clock_uncertainty -hold [grade half_cycle_hold_uncertainty] -rise_from [get_clocks qclk] -fall_to [get_clocks qclk]
set_clock_uncertainty -hold [grade half_cycle_hold_uncertainty] -fall_from [get_clocks qclk] -rise_to [get_clocks qclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# Function: scan off and the reset synchronizer in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# AFE samples
# Pin timing against qclk at this block's pin: the top's window of 30 to
# 380 ps, widened by the top's input strip (data buffer up to 30 ps, clock
# buffer, root mux and branch up to 100 ps).
set_input_delay -clock qclk -max [grade quad_afe_input_max] [get_ports afe_data*]
set_input_delay -clock qclk -min [grade quad_afe_input_min] [get_ports afe_data*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival qclk]

# SRAM write side
# Captured by the SRAM on the falling edge at the top, so the delay counts
# from the falling edge: 200 ps covers the top's wire, the SRAM setup and
# 100 ps of skew between the SRAM clock and this block's registers.
set write_ports [get_ports {wr_en* wr_addr* wr_data*}]
set_output_delay {*}$outside -clock_fall -max [grade quad_write_output_max] $write_ports
set_output_delay {*}$outside -clock_fall -min 0 $write_ports

# outputs into the top's other clock domains
# Gray pointers, lock bits and handshakes cross into cclk and aclk at the
# top, where the whole path is held to 909 ps. This block takes 229 ps of it,
# and the top keeps its 1.0 GHz share for the same wire.
# They have no hold requirement there, so a minimum delay of 0 asks only that
# they change after the clock edge, and spends no hold buffers.
set crossing_outputs [get_ports {wr_gray* lane_bit_lock* lane_word_lock* cfg_ack cfg_want stat_ack stat_data*}]
set_output_delay {*}$outside -max [grade quad_crossing_output_max] $crossing_outputs
set_output_delay {*}$outside -min 0 $crossing_outputs

# asynchronous inputs
# The handshake inputs come from aclk and the reset from a pin. Each has
# 300 ps from the pin to its first register, of the top's 909 ps bound on
# the crossing, and no hold check, since the receiving registers are
# synchronizers or are read only after a synchronized request.
set async_inputs [get_ports {cfg_req cfg_data* stat_req qrst_n}]
set_max_delay [grade quad_async_input_bound] -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# scan ports
# They carry nothing in function while scan_en is held at 0, and are bounded
# like the asynchronous pins. The 1.0 GHz part gives them the top's whole
# bound; the grade gives them the quad's share, as for its other inputs.
set_max_delay [grade quad_scan_port_bound] -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay [grade quad_scan_port_bound] -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
