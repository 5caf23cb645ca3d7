# Layout settings of the 1.1 GHz grade, over each level's own (flow/quad,
# flow/top). The stage keys hash the constraint files but not the grade
# table that they read, so the table is hashed here.

# quad
# The core is 44.874 um wide (die 47.034 x 63.72 um, 2,997 um2), six sites
# over the 1.0 GHz part's 44.55 and the widest under the locked 3,000 um2.
# The top's utilization counts its own cells over the core less the quads,
# and in the 1.0 GHz quad outline it ended at 51.00% to 51.06%, on the
# band's floor. The wider quads take the top to 51.46% and the quad to
# 57.21%. The top's pins stay at release 1.2's places (top, below).
#
# The floorplan's setup repair is left out. It runs on ideal clocks and wire
# loads, where the AFE inputs miss by 54 ps until the tree gives their
# capture flops their latency. At 1.0 GHz it kept none of its sizing, but at
# 909 ps it kept 3,500 to 4,000 changes for 3.5 ps. In one netlist those
# took the 290 SRAM write registers to SLVT, and their early outputs cost
# 454 hold buffers.
#
# The dense spare grid gets floor(width / pitch) columns over the control
# logic, whose box has come out 20.4 to 26.0 um wide. An 11 um pitch keeps
# the two columns of the 1.0 GHz part down to 22 um.
G11_quad_SETTINGS = PRE_FLOORPLAN_TCL=$(CURDIR)/flow/g11/floorplan_quad.tcl \
	G11_CORE_WIDTH=44.874 G11_CORE_WIDTH_LIMIT=44.874 REMOVE_ABC_BUFFERS=1 \
	SPARE_DENSE="11 u_config.* u_status.*"
G11_quad_FILES = flow/g11/floorplan_quad.tcl $(wildcard constraints/grades.tcl)

# top
# The 1.0 GHz outline (die 101.142 x 299.16 um, 30,258 um2). The 1.0 GHz pin
# script spreads some pin groups between ends that the quad's width sets, so
# every pin is then put back at release 1.2's place from the pin table
# (flow/g11/pins_top.tcl).
# The read clock pins each get a buffer before the tree (flow/g11/cts_pre.tcl).
#
# The control logic's flops spread over a box of 43.0 x 77.8 um at global
# placement, where the 9 um grid's 32 points found a free place for only 14
# groups beside the SRAM columns (27 groups, 0.92%). An 8 um pitch gives 30
# groups and 1.02%, the planned share of about 1%.
#
# The scan trunk aims each leg from the grade's own routed excess over the
# tree stage's estimate at SS (sign-off's parasitics of the first full
# run): aclk +6.3 ps and mclk +14.9 ps, the quads -2.3 to -3.2 ps and cclk
# +1.7 ps, which stay within the trunk's tolerance. The 1.0 GHz part's 40 ps
# on aclk put the grade's aclk sinks 34 ps early in shift, and the late mclk
# sinks took 139 hold buffers at the frame-memory inputs on the routed top.
# A delay cell on a leg adds 29 to 30 ps at SS as placed, where the 1.0 GHz
# tolerance of 12 ps assumed 24. With 12 the cclk leg, 13.3 ps short of its
# target, took a cell and came 17.3 ps late, and the shift repair at the
# tree took 152 buffers (LOCKN input and Gray pointer synchronizers); the
# grade's tolerance is half the measured step, which left 15.
#
# The placed utilization is carried to the final layout by the grade's own
# growth, 1.3% (50.81% placed, 51.46% final), not the 1.0 GHz part's 3.2%.
#
# The routed ECO's hold margin: with the mended register side the ECO read
# the frame-memory inputs' shift hold at FF as +6.1 ps on its extraction,
# where sign-off's top read +1.1 ps and flat timing -0.7 ps (fm_rdata_in[91]),
# 6.8 ps apart against the 1.0 GHz part's 4.4, so the grade's margin is 9.
G11_top_SETTINGS = PRE_FLOORPLAN_TCL=$(CURDIR)/flow/g11/floorplan_top.tcl \
	G11_CORE_AREA="98.982 297.0" \
	PRE_CTS_TCL=$(CURDIR)/flow/g11/cts_pre.tcl G11_SRAM_CLOCK_BUFFER=BUFx6f_ASAP7_75t_R \
	SPARE_DENSE="8 u_regs.* u_link_ctrl.*" SCAN_TRUNK_ADJUST="aclk 6 mclk 15" \
	SCAN_TRUNK="tclk slow 15 40 BUFx12_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx2_ASAP7_75t_R" \
	POST_FLOORPLAN_TCL=$(CURDIR)/flow/g11/pins_top.tcl G11_PIN_TABLE=$(CURDIR)/flow/top/pins_release_1_2.txt \
	FINAL_GROWTH="place 1.3" ECO_HOLD_MARGIN=9
G11_top_FILES = flow/g11/floorplan_top.tcl flow/g11/cts_pre.tcl flow/g11/pins_top.tcl flow/top/pins_release_1_2.txt $(wildcard constraints/grades.tcl)
