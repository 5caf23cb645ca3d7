# Layout settings of the 1.1 GHz grade, over each level's own (flow/quad,
# flow/top). The stage keys hash the constraint files but not the grade
# table that they read, so the table is hashed here.

# quad
# The 1.0 GHz outline (core 44.55 um wide, die 46.71 x 63.72 um, 2,976 um2),
# which the grade's smaller netlist would size narrower.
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
	G11_CORE_WIDTH=44.55 G11_CORE_WIDTH_LIMIT=44.874 REMOVE_ABC_BUFFERS=1 \
	SPARE_DENSE="11 u_config.* u_status.*"
G11_quad_FILES = flow/g11/floorplan_quad.tcl $(wildcard constraints/grades.tcl)

# top
# The 1.0 GHz outline (die 101.142 x 299.16 um, 30,258 um2) and pin places,
# which the grade quad's 1.0 GHz outline keeps.
# The read clock pins each get a buffer before the tree (flow/g11/cts_pre.tcl).
G11_top_SETTINGS = PRE_FLOORPLAN_TCL=$(CURDIR)/flow/g11/floorplan_top.tcl \
	G11_CORE_AREA="98.982 297.0" \
	PRE_CTS_TCL=$(CURDIR)/flow/g11/cts_pre.tcl G11_SRAM_CLOCK_BUFFER=BUFx6f_ASAP7_75t_R
G11_top_FILES = flow/g11/floorplan_top.tcl flow/g11/cts_pre.tcl $(wildcard constraints/grades.tcl)
