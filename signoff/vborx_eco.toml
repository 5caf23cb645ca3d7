# Top level (vborx) after the released metal-only ECO on release 1.2's routed top
include = "signoff/vborx.limits.toml"
design = "build/eco/src/design.json"
patience = 2

# aclk is cclk divided by two, edge-aligned
related_clocks = [["cclk", "aclk"]]

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Only the nets that the patch changes are routed anew, on M2 to M7. The
# cells, their places, the ports and the power layers stay as they were.
[frozen]
start = "build/top/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

[[mode]]
name = "func"
sdc = ["constraints/vborx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vborx_shift.sdc"]

# lane buffer: the kit's views with the project's own model, since the
# kit's model has the wrong ports
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/fakeregfile_64x64.sv"]

# quad partition, hardened at its own level
[[macro]]
name = "vborx_quad"
lef = "build/quad/abstract/vborx_quad.lef"
gds = "build/quad/final.gds"
lib = { slow = "build/quad/abstract/vborx_quad_slow.lib", typical = "build/quad/abstract/vborx_quad_typical.lib", fast = "build/quad/abstract/vborx_quad_fast.lib" }

# crossings from the quads
[[crossing]]
scheme = "qualified"
from = ["u_quad*"]
to = ["g_quad_link*.u_quad_link.snapshot*"]
reason = "Status snapshot, held by the quad and taken after the synchronized stat_ack"

[[crossing]]
scheme = "synchroniser"
from = ["u_quad*"]
reason = "Gray write pointers, lane lock bits, cfg_ack, cfg_want and stat_ack, each into a two-flop synchronizer"

# The SRAM words need no entry: the macro's write and read ports are timed
# against their own clocks through its Liberty view, and its inside is not
# traced, so no crossing leaves it.

# crossings into the quads
# Each of these ends on a pin of the hardened quad, whose own run checks the
# synchronizers and held data behind its inputs (cfg_req and stat_req into
# two-flop synchronizers, cfg_data taken only on the synchronized request).
[[crossing]]
scheme = "other"
from = ["g_quad_link*.u_quad_link.cfg_data*", "g_quad_link*.u_quad_link.cfg_req", "g_quad_link*.u_quad_link.stat_req"]
to = ["u_quad*"]
reason = "Configuration word and request levels into the quad; its synchronizers and held-data capture are checked in the quad's own run"

# pins
[[crossing]]
scheme = "other"
from = ["qrst0_n", "qrst1_n", "qrst2_n", "qrst3_n"]
to = ["u_quad*"]
modes = ["func"]
reason = "Each quad's reset pin goes straight to the quad, which synchronizes it behind its own reset synchronizer, checked in the quad's own run"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func"]
reason = "Scan inputs carry nothing in function: scan_en is held at 0, so they reach only the test inputs of scan flops inside the quads"

[[crossing]]
scheme = "reset"
from = ["qrst0_n", "qrst1_n", "qrst2_n", "qrst3_n", "crst_n", "aresetn", "mrst_n"]
modes = ["func"]
reason = "Domain resets: released through reset synchronizers, and seen by the other domains through level synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["lockn_in"]
reason = "The shared LOCKN line as read back"

# AXI4-Lite details that the specification fixes
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "Every access is answered OKAY, unlisted addresses too, as the register map specifies"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "Registers are 32-bit words, so address bits [1:0] are ignored. No register field takes write data bits [31:20] or byte strobe [3]: the widest fields, POLARITY and OVERFLOW, end at bit 19 at 20 lanes"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are put in after placement"

# power from the run at 4.0 Gbps, whose qclk period is the specification's 1.0 ns;
# the workload run at 3.8 Gbps gives the throughput figure with a slower qclk
[power]
workload = "test=bpp5"
