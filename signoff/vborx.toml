# Top level (vborx): four quads, sixteen lane buffers and the top's own logic
include = "signoff/vborx.limits.toml"
design = "design.json"
patience = 2

# aclk is cclk divided by two, edge-aligned
related_clocks = [["cclk", "aclk"]]

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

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

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_ram.u_mem"]
reason = "SRAM words, read only behind the synchronized Gray write pointer"

# crossings into the quads
[[crossing]]
scheme = "qualified"
from = ["g_quad_link*.u_quad_link.cfg_data*"]
reason = "Configuration word, held while cfg_req is high and taken on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["g_quad_link*.u_quad_link.cfg_req", "g_quad_link*.u_quad_link.stat_req"]
reason = "Request levels of the configuration and snapshot handshakes"

# pins
[[crossing]]
scheme = "reset"
from = ["qrst0_n", "qrst1_n", "qrst2_n", "qrst3_n", "crst_n", "aresetn", "mrst_n"]
modes = ["func"]
reason = "Domain resets: released through reset synchronizers, and seen by the other domains through level synchronizers"

[[crossing]]
scheme = "other"
from = ["qrst0_n", "qrst1_n", "qrst2_n", "qrst3_n", "crst_n", "aresetn", "mrst_n"]
modes = ["shift"]
reason = "In scan shift the reset pins drive the resets directly and are timed against tclk"

[[crossing]]
scheme = "synchroniser"
from = ["lockn_in"]
reason = "The shared LOCKN line as read back"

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
