# Quad partition (vborx_quad) of the 1.1 GHz grade
include = "signoff/vborx_quad.limits.toml"
design = "build/g11/src/vborx_quad.json"

[files]
synth = "build/g11/layout/quad/synth.v"
def = "build/g11/layout/quad/final.def"
gds = "build/g11/layout/quad/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vborx_quad_func_g11.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vborx_quad_shift_g11.sdc"]

# The top's bench drives this block through the top's SRAMs
[[macro]]
name = "fakeregfile_64x64"
model = ["build/g11/src/rtl/fakeregfile_64x64.sv"]

# port budgets, derived from the top's for the grade in the budgets document
[[timing.port]]
name = ["afe_data*"]
modes = ["func"]
input_ns = [-0.070, 0.410]
against = "pin"

[[timing.port]]
name = ["wr_en*", "wr_addr*", "wr_data*"]
modes = ["func"]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["wr_gray*", "lane_bit_lock*", "lane_word_lock*", "cfg_ack", "cfg_want", "stat_ack", "stat_data*"]
modes = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# crossings
[[crossing]]
scheme = "reset"
from = ["qrst_n"]
modes = ["func"]
reason = "The quad's reset pin, released through its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req", "stat_req"]
reason = "Request levels of the configuration and snapshot handshakes, sent from aclk"

[[crossing]]
scheme = "qualified"
from = ["cfg_data"]
reason = "Held by the register side while cfg_req is high, and taken only on the synchronized request"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are put in after placement"

# power from the run at the grade's 4.4 Gbps, whose qclk period is 0.909 ns
[power]
workload = "test=bpp5"

# The grade's bounds on crossings and asynchronous pins are the shorter
# period of the clocks that they join, though the locked limit allows 1.0 ns.
# In the quad each input and output bound is the quad's share of the top's
# (300 ps for the asynchronous inputs and the scan ports), so the goal holds
# with room.
[[goal]]
figure = "max_delays_ns"
max = 0.909
