# Rovereto-VBORX top level (vborx): the specification's limits.
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 4.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["qclk*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["cclk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["mclk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = ["tclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# AFE samples: timed from qclk at the pin, so the tree's insertion counts
[[timing.port]]
name = ["afe*"]
modes = ["func"]
input_ns = [0.030, 0.380]
against = "pin"

# two pixels and valid; the pixel pipeline needs 20 ps of hold
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
output_ns = [-0.020, 0.450]

[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["fm_*"]
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.6

# Outline at 52% utilization: the top's final standard cells and its SRAMs
# over the core less the quads, with each quad at its own outline.
[[goal]]
figure = "die_area_um2"
max = 30700
