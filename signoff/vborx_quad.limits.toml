# Rovereto-VBORX quad partition (vborx_quad): the specification's limits.
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["qclk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["tclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Outline at 58% utilization: final standard cells (taps, clock tree and hold
# buffers included) over the core, SRAM band height kept.
[[goal]]
figure = "die_area_um2"
max = 3000
