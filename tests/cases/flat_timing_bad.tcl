# Damage to the constraints for the flat timing check to find: the pixel
# pipeline asks for a nanosecond of hold, which no path gives.
set_output_delay -clock [get_clocks cclk] -min -1000 [get_ports {pix_data* pix_ctrl* pix_valid}]
