# vborx, functional mode of the 1.1 GHz grade (ps, fF)

# speed grade
# The flow reads a copy of this file from its results folder, so the table
# is also looked for beside the file that SDC_FILE names.
set speed_grade g11
set grade_file [file join [file dirname [info script]] grades.tcl]
if {![file exists $grade_file] && [info exists ::env(SDC_FILE)]} {
  set grade_file [file join [file dirname $::env(SDC_FILE)] grades.tcl]
}
source $grade_file

# clocks
set quad_clocks {qclk0 qclk1 qclk2 qclk3}
foreach name $quad_clocks {
  create_clock -name $name -period [grade qclk_period] [get_ports $name]
}
create_clock -name cclk -period [grade cclk_period] [get_ports cclk]
create_clock -name mclk -period [grade mclk_period] [get_ports mclk]

# aclk is cclk divided by two in the chip's clock unit and arrives
# edge-aligned, so paths between the two are timed as ordinary paths.
create_generated_clock -name aclk -source [get_ports cclk] -divide_by 2 [get_ports aclk]

set_clock_uncertainty -setup [grade cclk_setup_uncertainty] [get_clocks "$quad_clocks cclk"]
set_clock_uncertainty -setup [grade aclk_setup_uncertainty] [get_clocks aclk]
set_clock_uncertainty -setup [grade mclk_setup_uncertainty] [get_clocks mclk]
set_clock_uncertainty -hold [grade hold_uncertainty] [all_clocks]

# qclk and cclk may be high for 45 to 55% of the period at the pin, 45.5 ps
# either way at 909 ps. The half-cycle paths (sample capture and the SRAM
# write port) keep the 1.0 GHz part's 50 ps on top of the specified
# uncertainty, which covers that range. The SRAM read port is on the rising
# edge of cclk in this grade, and the terms stay on cclk for any other
# falling-edge path.
foreach name "$quad_clocks cclk" {
  set_clock_uncertainty -setup [grade half_cycle_setup_uncertainty] -rise_from [get_clocks $name] -fall_to [get_clocks $name]
  set_clock_uncertainty -setup [grade half_cycle_setup_uncertainty] -fall_from [get_clocks $name] -rise_to [get_clocks $name]
  set_clock_uncertainty -hold [grade half_cycle_hold_uncertainty] -rise_from [get_clocks $name] -fall_to [get_clocks $name]
  set_clock_uncertainty -hold [grade half_cycle_hold_uncertainty] -fall_from [get_clocks $name] -rise_to [get_clocks $name]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The lane buffer has a typical view only, so it takes 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# mode
# Function: the root muxes pass the functional clocks, scan is off and the
# reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clock pin is held low by the chip in function.
set_case_analysis 0 [get_ports tclk]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# AFE samples
# Pin timing: the window counts from qclk at this block's pin, so the tree's
# insertion to the capture registers counts.
for {set quad 0} {$quad < 4} {incr quad} {
  set_input_delay -clock qclk$quad -max 380 [get_ports afe${quad}_data*]
  set_input_delay -clock qclk$quad -min 30 [get_ports afe${quad}_data*]
}

source /opt/signoff/sdc.tcl

# pixel output
# The pixel pipeline needs 20 ps of hold, so the minimum delay is -20 ps.
set pixel_ports [get_ports {pix_data* pix_ctrl* pix_valid}]
set_output_delay {*}[at_mean_arrival cclk] -max 450 $pixel_ports
set_output_delay {*}[at_mean_arrival cclk] -min -20 $pixel_ports

# registers
set register_clock [at_mean_arrival aclk]
set register_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set register_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* irq}]
set_input_delay {*}$register_clock -max 1000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 1000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# frame-memory pass-through
set memory_clock [at_mean_arrival mclk]
set_input_delay {*}$memory_clock -max 680 [get_ports fm_rdata_in*]
set_input_delay {*}$memory_clock -min 0 [get_ports fm_rdata_in*]
set_output_delay {*}$memory_clock -max 500 [get_ports fm_rdata_out*]
set_output_delay {*}$memory_clock -min 0 [get_ports fm_rdata_out*]

# clock domain crossings
# Each quad clock is asynchronous to cclk and aclk. Gray pointers and lock
# bits go to cclk synchronizers, the handshakes both ways between aclk and
# the quads; held data is read only after a synchronized toggle. The bound
# is the shorter period of the two clocks, so that a Gray pointer has one
# step at most in flight, and hold has no meaning there.
foreach name $quad_clocks {
  set_max_delay [grade quad_crossing_bound] -ignore_clock_latency -from [get_clocks $name] -to [get_clocks {cclk aclk}]
  set_false_path -hold -from [get_clocks $name] -to [get_clocks {cclk aclk}]
  set_max_delay [grade quad_crossing_bound] -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks $name]
  set_false_path -hold -from [get_clocks aclk] -to [get_clocks $name]
}

# asynchronous pins
# Resets and the LOCKN line enter through synchronizers, and lockn and htpdn
# are driven levels that the outside samples at its leisure. They take the
# grade's shortest period as their bound.
set async_inputs [get_ports {qrst0_n qrst1_n qrst2_n qrst3_n crst_n aresetn mrst_n lockn_in}]
set_max_delay [grade async_pin_bound] -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
set_max_delay [grade async_pin_bound] -ignore_clock_latency -to [get_ports {lockn htpdn}]
set_false_path -hold -to [get_ports {lockn htpdn}]

# scan ports
# They carry nothing in function while scan_en is held at 0, and are bounded
# like the asynchronous pins.
set_max_delay [grade async_pin_bound] -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay [grade async_pin_bound] -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
