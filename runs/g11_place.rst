1.1 GHz grade: synthesis, placement and the quad's outline
==========================================================

Both levels of the 1.1 GHz grade were synthesized and laid out on the
committed files of commit ``9a938fd`` with ``make g11-quad-place
g11-quad-abstract g11-check-quad g11-top-place g11-check-top g11-top-final
G11_CORES=6`` (build folder ``build/g11/layout``). That run is the grade run
in the tables below. The quad is routed and abstracted, so the top is timed
on the grade quad's own views: its LEF and its slow and fast Liberty models,
written from the routed quad with the grade's view constraints. Figures on
those views are estimates.

The grade quad keeps the 1.0 GHz outline (46.71 by 63.72 um, 2,976 um2). An
earlier run of the same targets, the first run below, had grown it to
2,997 um2. Its figures are kept here for comparison, and its databases were
overwritten. The trials that found the cause ran in folders of their own
(``G11_DIR=build/g11/try_*``).

The sources are release 1.3's RTL (``rtl/`` with ``eco/rtl.patch``) with the
grade's RTL patch ``g11/rtl.patch`` (SHA-256 ``19e3beae...``), which moves the
SRAM read ports to the rising edge of cclk and gives them the read slice's
next address and enable. The quad's RTL is release 1.3's. The grade run read
the copy that ``make g11-source`` writes to ``build/g11/src`` (the default
``G11_SOURCE``). Its ``rtl/`` is identical (``diff -r``) to the commit's
``rtl/`` with both patches applied by ``patch -p1 --fuzz=0``.

The constraints are the grade's own committed files, ``constraints/*_g11.sdc``
with the grade table ``constraints/grades.tcl`` (SHA-256 ``d317d9e9...``):
qclk and cclk at 909 ps and every crossing and pin bound at 909 ps. The
quad's crossing outputs keep the 1.0 GHz part's 650 ps of output delay,
which leaves the quad 229 ps, and its asynchronous inputs keep their 300 ps
bound. In function its scan ports are bounded by the quad's 300 ps share
(row ``quad_scan_port_bound``), where the 1.0 GHz part keeps 1,000 ps. Each
layout stage that reads a constraint file (floorplan, clock tree and ECO)
has the grade table in its key. Release 1.2's figures come from copies of
its databases from ``build/quad`` and ``build/top``, read by the same report
scripts with the 1.0 GHz constraints as committed.

The run on committed files
--------------------------

An earlier grade run of the same targets, with the settings described here,
read a hand copy of the sources (``G11_SOURCE=build/g11/layout/src``), as
the first run and the trials did, and the constraints as they then stood in
the working tree. The hand copy's RTL is identical to ``build/g11/src``
(``diff -r``). The constraints differ only in the quad's scan ports in
function, which were bounded at 909 ps, the top's pin bound. The grade run's
netlists are byte-identical to builds from the hand copy with the earlier
constraints: the quad's to the high-effort build in ``build/g11/try_high``,
the top's to the one in ``build/g11/layout/bad``. The earlier run's own
netlists were overwritten.

The tighter scan bound shows directly in the quad's scan classes, and the
quad's placement and repairs moved a little with it. The top's netlist and
constraint file are unchanged, but it is placed and timed on the new quad's
views, and its figures moved further. No path was traced to its cause. The
grade run's figures replace the earlier run's throughout this record, and
the main ones that moved are below (the earlier run's as this record gave
them).

.. list-table:: earlier grade run (scan ports at 909 ps) and the grade run (ps unless given)
   :header-rows: 1

   * - figure
     - earlier grade run
     - grade run
   * - quad, scan inputs, outputs, placed
     - +811.3, +744.9
     - +202.3, +135.4
   * - quad, scan inputs, outputs, routed
     - +815.7, +711.9
     - +207.2, +125.0
   * - quad, registers on qclk, routed
     - +34.1
     - +43.1
   * - quad, SRAM write outputs, routed
     - +42.8
     - +41.3
   * - quad, final utilization
     - 57.60%
     - 57.54%
   * - quad, hold buffers (tree, shift, global route, routed repair)
     - 304 (279, 12, 12, 1)
     - 304 (277, 12, 13, 2)
   * - top, hold buffers
     - 395
     - 378
   * - top, final utilization
     - 51.08%
     - 51.00%
   * - top, SLVT share of cells, placed
     - 2.7%
     - 1.8%
   * - top, scan inputs, outputs, placed
     - +188.7, +49.2
     - +166.0, +125.7
   * - top, quad write data into the SRAMs, routed
     - +76.0
     - +73.3
   * - top, SRAM read address, routed
     - +118.9
     - +66.6
   * - top, frame-memory inputs, routed
     - +256.9
     - +164.3

Synthesis
---------

.. list-table:: netlists at SS (synthesis)
   :header-rows: 1

   * -
     - quad, 1.2
     - quad, first run
     - quad, grade run
     - top, 1.2
     - top, grade run
   * - effort
     - medium
     - medium
     - high
     - medium
     - medium
   * - cells
     - 9,374
     - 9,467
     - 8,994
     - 15,811
     - 15,668
   * - flops
     - 2,292
     - 2,292
     - 2,292
     - 5,532
     - 5,537
   * - area (um2)
     - 1,310.1
     - 1,313.8
     - 1,270.6
     - 7,286.8
     - 7,274.8
   * - SLVT, LVT cells
     - 1,032, 1,241
     - 1,074, 1,265
     - 760, 1,710
     - 113, 947
     - 131, 1,249

The grade quad's netlist must stay within release 1.2's 1,310.1 um2. At
medium effort it came to 1,313.8 um2, 93 cells more, mostly inverters,
XOR and OR gates in place of wider AND and XNOR cells. The quad was built
four ways in ``build/g11/try_syn``, with the same RTL, constraints and
script and only the effort and goal of the build changed:

.. list-table:: quad builds (``build/g11/try_syn``)
   :header-rows: 1

   * - build
     - cells
     - area (um2)
     - SLVT cells
     - estimated miss (ps)
     - time (s)
   * - medium effort
     - 9,467
     - 1,313.8
     - 1,074
     - 32
     - 2.2
   * - high effort
     - 8,994
     - 1,270.6
     - 760
     - 32
     - 7.1
   * - medium effort, area goal
     - 9,327
     - 1,305.4
     - 1,176
     - 32
     - 4.0
   * - high effort, area goal
     - 9,006
     - 1,274.5
     - 709
     - 36
     - 7.5

Every build reports the same worst path, the half-cycle write output
``wr_en[0]``, 32 ps short by synthesis's own layout estimate. The placed
quad of the grade run has +68.3 ps on that class. High effort gives the
least area with that miss unchanged and fewer SLVT cells, so the grade quad
is now built at high effort (``tools/g11_flow.mk``). The top's build is
unchanged. Its miss of 77 ps (``aresetn`` to ``axi_arready``) is the same
as in the first run, and release 1.2's synthesis also reports it, by 69 ps.

The quad's outline
------------------

In the 1.0 GHz outline the first run's final layout had come to 59.28%,
over the band of 57 to 59%, so the quad had been widened by 0.324 um to
2,997 um2. The repair on the tree had put 454 hold buffers on scan inputs
in function (release 1.2: 272), behind 290 SRAM write registers (data,
address and enable) that had become SLVT.

Synthesis had not made them SLVT. Its netlist has one SLVT flop
(``u_status.stat_ack``), and the write registers are LVT there. The
floorplan stage of the stock flow ends with a setup repair (sizing, swaps
and threshold-voltage swaps) on ideal clocks and wire-load estimates. On
those the AFE inputs miss, because the tree has not yet given their
falling-edge capture flops the latency that ``CAPTURE_PINS`` asks for. At
1.0 GHz they miss by 8.4 ps there and the repair takes its sizing step back.
At 909 ps the capture edge is 45.5 ps earlier, they miss by 53.9 ps, and the
repair keeps the step for 3.5 ps. In the first run's floorplan log it
resized 4,067 instances (1,884 of them to a larger drive and 2,183 to
another threshold voltage), and the worst slack of its 80 failing ends went
from -53.9 to -50.4 ps.

Read against the synthesized netlist, that step moved 290 write registers
from LVT to SLVT, 289 other flops from LVT to RVT, the 80 capture flops from
RVT to LVT, and 1,276 gates from LVT or SLVT to RVT, besides the sizing. The
AFE inputs still miss at placement, and they meet once the tree is built
(+126.0 ps in the first run's routed quad). On the high-effort netlist
(``build/g11/try_high_repair``) the same step kept 3,474 changes (2,024 of
them threshold swaps) for the same 3.5 ps, with other flops this time.

The grade's quad settings (``flow/g11/settings.mk``) therefore leave that
repair out (``REMOVE_ABC_BUFFERS = 1``, which removes only synthesis's
4 buffers) and set the core back to the 1.0 GHz width of 44.55 um. Setup is
repaired later, by the flow's repairs after the tree and after global
routing, on propagated clocks, and those repairs still swap threshold
voltages.

.. list-table:: the quad's outline, before and after (final figures from the routed layouts)
   :header-rows: 1

   * -
     - 1.2
     - first run
     - repair left out (``try_vt``)
     - grade run
   * - outline (um2)
     - 2,976
     - 2,997
     - 2,976
     - 2,976
   * - synthesis
     - medium
     - medium
     - medium
     - high
   * - SRAM write registers on SLVT
     - 0
     - 290
     - 0
     - 0
   * - hold buffers (tree, shift, global route, routed repair)
     - 298 (272, 22, 4, 0)
     - 443 (392, 19, 32, 0)
     - 286 (251, 23, 12, 0)
     - 304 (277, 12, 13, 2)
   * - spare groups
     - 10
     - 6
     - 6
     - 10
   * - utilization, final
     - 58.68%
     - 58.77%
     - 58.58%
     - 57.54%
   * - routed setup, registers on qclk (ps)
     - +81.9
     - +55.4
     - +41.7
     - +43.1
   * - routed setup, SRAM write outputs (ps)
     - +75.6
     - +49.2
     - +34.8
     - +41.3

With the repair left out the medium netlist already fits the 1.0 GHz
outline (58.58%). The grade run adds the high-effort netlist and the spare
grid below, and comes to 57.54%, inside the band with 0.54 points above its
floor. The cell-share check (``scripts/check_cell_share.tcl``, as ``make
check-cell-share`` runs it) on the grade run's final DEFs counts 304 hold
cells in the quad (22.28 um2, 1.43% of its 1,561.5 um2 of cells, limit 8%)
with SLVT at 0.40% of cells, and 378 hold cells at the top (30.50 um2,
0.76% of 4,036.0 um2, limit 10%) with SLVT at 2.10%.

The write registers now leave the quad later. The quad's own write outputs
keep +41.3 ps routed, and the top's write side, which times the same paths
into the SRAMs, dropped from +111.0 ps in the first run to +73.3 ps routed
(release 1.2: +118.1 ps).

Spares
------

The quad's spares are 15-cell groups on a grid (``flow/spares.tcl``), with
a dense grid over the box that holds the middle 90% of the configuration
and status flops at global placement. The grid takes
``floor(width / pitch)`` columns. At the 1.0 GHz pitch of 12 um a box under
24 um gets one column, and the group count falls from 10 to 6. The box was
25.0 um wide in release 1.2, 20.4 um in the first run, 23.8 um in
``try_vt`` and 26.0 um in the grade run. The grade's settings use an 11 um
pitch (``SPARE_DENSE``), which keeps two columns down to 22 um. The grade
run has 10 groups (8 dense, 2 on the 22 um grid), 150 cells and 14.0 um2,
0.92% of the other cells, where release 1.2 has 0.90%. The top has 27
groups, 405 cells and 37.8 um2, as in the first run (0.92%, release 1.2:
32 groups and 1.08%), which were not looked into.

The top's outline and pins
--------------------------

The top keeps release 1.2's die (101.142 by 299.16 um, 30,258 um2) and its
860 pins. With the quad back at 46.71 um the 1.0 GHz pin script places
them, and the grade's pin hook of the first run was removed. The PINS
sections of the grade run's placed and final top DEFs were compared with
release 1.2's placed DEF (name, layer, shape, place and status of each
pin), and all 860 are equal. The same comparison reported a pin moved by
0.054 um in a damaged copy of release 1.2's DEF. ``make g11-check-top``
checks the pin sides and order but not the places against release 1.2, so
this comparison is not part of the flow.

Placement
---------

.. list-table:: placed layouts (placement report, ``make g11-check-quad g11-check-top``)
   :header-rows: 1

   * -
     - quad, 1.2
     - quad, first run
     - quad, grade run
     - top, 1.2
     - top, first run
     - top, grade run
   * - cells
     - 10,389
     - 10,475
     - 10,191
     - 26,618
     - 26,319
     - 26,216
   * - cell area (um2)
     - 1,555.0
     - 1,555.8
     - 1,524.8
     - 3,986.9
     - 3,958.5
     - 3,950.7
   * - utilization, placed
     - 57.3%
     - 56.9%
     - 56.2%
     - 50.7%
     - 50.8%
     - 50.5%
   * - utilization, final
     - 58.68%
     - 58.77%
     - 57.54%
     - 51.82%
     - 52.25%
     - 51.00%
   * - SLVT share of cells, placed
     - 3.2%
     - 11.3%
     - 8.5%
     - 3.3%
     - 1.9%
     - 1.8%
   * - placement overflow
     - 0.099
     - 0.099
     - 0.100
     - 0.097
     - 0.096
     - 0.101
   * - spare groups, cells, share
     - 10, 150, 0.90%
     - 6, 90, 0.54%
     - 10, 150, 0.92%
     - 32, 480, 1.08%
     - 27, 405, 0.92%
     - 27, 405, 0.92%

The final figures are from the routed layouts. The floorplan check passes
on the placed and final layouts of both levels (35 and 126 checks). The
top's utilization is read over its core less the quads, so the smaller
quads lower it by about a quarter of a point. Its final 51.00% (51.003%
unrounded) is on the floor of the band of 51 to 53%. The top's global
placement ended at an overflow of 0.1009, just over the placer's target of
0.100, and the placer warned of it.

The grade top put 378 hold buffers in (214 on the tree, 5 for shift, 18
after global routing, 2 in the routed repair and 139 in the routed shift
repair), where the first run had 322 and release 1.2 has 299. The routed
shift repair found 142 ends short by up to 5.5 ps and 145.8 ps in total,
the worst at ``u_link_ctrl.u_lockn_in_sync.stage[0]``.

Setup by class
--------------

The worst setup path of each class at SS, with 5% OCV and the uncertainties
of the grade, on the placement's wire estimates with ideal clocks
(``reports/paths_func.rpt``, ``paths_shift.rpt``). The routed quad's columns
use the flow's own extraction at SS (``routed_paths_func.rpt``). The
registers of a clock include the SRAMs and quads that it clocks, so at the
top the qclk classes are the quads' write data into the SRAMs.

.. list-table:: quad, function (ps)
   :header-rows: 1

   * - class
     - 1.2 placed
     - first run placed
     - grade placed
     - 1.2 routed
     - first run routed
     - grade routed
   * - registers on qclk
     - +122.7
     - +121.3
     - +58.6
     - +81.9
     - +55.4
     - +43.1
   * - AFE inputs
     - -47.5
     - -83.9
     - -93.1
     - +163.4
     - +126.0
     - +151.3
   * - SRAM write outputs
     - +103.3
     - +83.0
     - +68.3
     - +75.6
     - +49.2
     - +41.3
   * - crossing outputs
     - +171.4
     - +82.3
     - +101.2
     - +143.1
     - +47.4
     - +58.9
   * - asynchronous inputs
     - +134.8
     - +158.1
     - +151.1
     - +123.0
     - +64.3
     - +128.3
   * - scan inputs, outputs (bound 1,000 ps in 1.2, 909 ps in the first run,
       300 ps in the grade run)
     - +902.8, +816.1
     - +825.3, +725.3
     - +202.3, +135.4
     - +902.3, +800.3
     - +826.0, +709.9
     - +207.2, +125.0

The quad's registers on qclk lost 63 ps at placement against the first run.
The worst path now runs from the aligner's symbol register to the decoder
(``u_align.symbol[0]`` to ``u_decoder.decode_valid_minus`` of lane 1). In
the first run the floorplan repair had upsized 1,884 cells, and its netlist
was the medium one. ``try_vt`` (medium netlist, repair left out) reads
+71.5 ps here and ``try_high_repair`` (high effort, repair kept) +60.6 ps.
The routed repair reads +39.4 ps of setup and +9.2 ps of hold in function, with
no pin at or over its limits. In shift it read +4.3 ps of hold and put 2
buffers in, which left +5.1 ps. Global routing ended with no overflow and
detailed routing with no violation.

.. list-table:: top, function (ps)
   :header-rows: 1

   * - class
     - 1.2 placed
     - first run placed
     - grade placed
   * - quad write data into the SRAMs (qclk0 to qclk3)
     - +154.9
     - +124.3
     - +107.2
   * - AFE inputs (ideal clocks)
     - -56.9
     - -95.6
     - -105.0
   * - AFE inputs (clocks propagated)
     -
     - +188.9
     - +213.7
   * - quad inputs
     - +450.6
     - +333.8
     - +166.0
   * - SRAM read address
     - +93.0
     - +65.5
     - +110.2
   * - SRAM read data
     - +45.7
     - +283.4
     - +203.3
   * - registers on cclk, mclk, aclk
     - +45.7, +320.1, +489.9
     - +65.5, +317.5, +199.6
     - +81.9, +224.3, +168.7
   * - pixel outputs
     - +115.1
     - +61.2
     - +119.2
   * - AXI inputs, outputs
     - +567.3, +615.1
     - +387.4, +330.1
     - +355.1, +434.0
   * - frame memory in, out
     - +320.8, +381.7
     - +308.4, +378.6
     - +312.7, +290.3
   * - asynchronous pins
     - +336.5
     - +282.3
     - +254.3
   * - crossings from the quads, to the quads
     - +229.1, +594.6
     - +141.0, +384.1
     - +178.5, +496.1
   * - cclk to aclk, aclk to cclk
     - +412.9, +589.5
     - +307.2, +199.6
     - +260.9, +168.7
   * - scan inputs, outputs
     - +280.2, +188.4
     - +189.7, +78.6
     - +166.0, +125.7

In shift every class has at least 1.7 ns placed at both levels (worst:
``scan_in[0]`` into quad 0 at the top, +1,700.4 ps, where the first run's
worst had +2,102.1 ps; ``scan_in[0]`` in the quad, +2,602.3 ps).

Every class but the AFE inputs is inside 5% of the period at placement. The
AFE inputs are timed from the clock pin. With ideal clocks the timer takes
the quad model's clock tree path off the capture edge, and the top's clock
buffer and root mux count for nothing. The first run's path::

    380.0  380.0 v input external delay
     21.6  406.0 v input1633/Y (HB1xp67_ASAP7_75t_SL)
    454.5  454.5   clock qclk0 (fall edge)
   -221.8  232.7   clock network delay (ideal)
    157.7  310.4   library setup time
                   -95.6   slack (VIOLATED)

Read with the clocks propagated through the cells already on the qclk nets
(``paths_func_propagated.rpt``), the worst AFE input of the grade run has
+213.7 ps. Release 1.2 read -56.9 ps here and +214.1 ps on its routed top.
In the quad the AFE inputs read +151.3 ps once routed. No path therefore
asks for a change of the grade's RTL at this step.

With the read port on the rising edge the read data has a whole cycle. The
read address comes from the read slice's next-state logic (worst from
``u_deskew.mode_align``, +110.2 ps placed), and its hold into the SRAMs at
FF reads +11.6 ps with ideal clocks (``write_pointer[0]`` of lane 19,
placement report).

Clock tree and routing at the top
---------------------------------

The top's tree stage first stopped (FLW-0953) in the first run. With the
read ports on the rising edge no inverter is hung at the SRAM read clock
pins, so each tap buffer drove two 25 fF pins over its wire, at 56 to
255 ps of slew against the flow's 60 ps. An inverting tap (INVx11, then
INVx13) put an inverter back at every pin but left three taps at 68 to
77 ps, and the larger inverter did no better. The grade's hook
``flow/g11/cts_pre.tcl`` now puts a BUFx6f at each read clock pin, where the
1.0 GHz part has its inverter, and hangs the tap on the buffer's input. The
taps then had 15 to 41 ps in the first run and 15 to 39 ps in the grade
run (release 1.2: 17 to 48 ps).

.. list-table:: top, function, worst setup at SS (ps)
   :header-rows: 1

   * - class
     - first run, tree built
     - first run, routed
     - grade, tree built
     - grade, routed
     - 1.2, routed
   * - quad write data into the SRAMs
     - +119.2
     - +111.0
     - +79.5
     - +73.3
     - +118.1
   * - AFE inputs
     - +183.3
     - +177.8
     - +210.1
     - +205.9
     - +214.1
   * - SRAM read address
     - +139.6
     - +145.1
     - +57.0
     - +66.6
     - +54.5
   * - SRAM read data
     - +352.4
     - +344.9
     - +220.7
     - +235.2
     - +37.4
   * - pixel outputs
     - +128.7
     - +103.1
     - +95.8
     - +103.3
     - +141.0
   * - scan outputs
     - +138.6
     - +178.3
     - +119.0
     - +133.3
     - +152.0
   * - crossings from the quads
     - +150.9
     - +153.0
     - +181.6
     - +155.6
     - +237.4
   * - frame memory in, out
     - +292.9, +258.1
     - +278.8, +263.7
     - +274.3, +263.7
     - +164.3, +278.7
     - +289.1, +301.0

The tree stage reads wires from the placement and the routed column the
flow's own extraction (``cts_paths_func.rpt``, ``routed_paths_func.rpt``;
release 1.2's routed top read the same way, on its 1.0 GHz constraints).
Every other class has more in hand. In shift the worst class is
``scan_in[0]`` into quad 0, with +1,689.8 ps once the tree is built and
+1,718.0 ps routed. Global routing ended with no overflow and detailed
routing with no violation. The routed repair first read +66.9 ps of setup
and +3.2 ps of hold with 320 pins at or over their limits (first run: 145,
release 1.2: 315), and its 2 hold buffers left +6.1 ps. In the earlier grade
run the read address's hold into the SRAMs at FF was +19.8 ps once the tree
was built (``read_pointer[2]`` of lane 0, read on the tree stage's database
with its wire estimates). That figure was not read again on the grade run.

The read address is now the top's worst routed class, at +66.6 ps
(``u_deskew.mode_align`` to lane 8's ``raddr_in[5]``), where the earlier
grade run had +118.9 ps. The launching flop's clock arrives at 358.3 ps and
the SRAM's read clock at 284.5 ps, so the path loses 74 ps to skew. The
read clocks are tapped above the tree's leaves. The frame-memory inputs
dropped from +256.9 to +164.3 ps routed (``fm_rdata_in[39]``). Neither
change was traced further.

The read data lost 110 ps against the first run on the same top netlist.
Its worst path (lane 18's SRAM to ``u_slice.word[4]``) runs through six
BUFx2 that the repair put on its wire. This was not looked into further,
since the class keeps +235.2 ps.

Stage times
-----------

.. list-table:: wall time, 6 threads (grade run)
   :header-rows: 1

   * - make targets
     - time
   * - ``g11-quad-place`` (synthesis, about 8 s, to the placed reports)
     - 41 s
   * - ``g11-quad-abstract g11-check-quad``
     - 75 s
   * - ``g11-top-place g11-check-top`` (with the top's synthesis)
     - about 103 s
   * - ``g11-top-final``
     - about 139 s

The grade run made all targets in one command, so the times are read from
the start of its log and the times of the stage keys and reports that each
target wrote last. The boundary between the last two is known to a second
or so.

Checks of the grade's flow
--------------------------

Each stop of the grade's own steps was seen to fail on a bad input, in a
folder of its own. The synthesis stops when a constraint line is not
applied, which a constraint file copied away from its grade table gave
(``g11-quad-synth: a constraint was not applied``), and when the
line of the synthesis script that takes the grade's options is not found,
which an indented copy of that line gave
(``g11-quad-synth: the synthesis line of tools/synth.tcl was not found``).
The quad's floorplan stops on a core over its limit (``FLW-0911``, 45.0 um
asked), and the top's on a core that cannot hold the quads and SRAM columns
(``FLW-0912``, "core 90.000 x 297.000 um is short of 92.234 x 281.880 um").
The constraint, core and outline stops were seen on the first run's flow.
The synthesis-line stop was seen on a copy of the working tree with that
line indented (``build/g11/try_bad``).

Open items
----------

* The quad's registers on qclk have +43.1 ps routed (4.7% of the period),
  against +55.4 ps in the first run and +81.9 ps in release 1.2.
* The top's write side has +73.3 ps routed, 38 ps less than with SLVT write
  registers. The quad's write registers are now a shared budget between
  the quad's hold buffers and the top's setup.
* The top's worst routed class is the SRAM read address, at +66.6 ps, 52 ps
  less than in the earlier grade run. The change was not traced.
* The top's final utilization is 51.00%, on the band's floor, and its
  routed shift repair put 139 hold buffers in (release 1.2: 44). Neither
  was looked into.
* The dense spare grid still loses a column when the control box is
  narrower than two pitches. At 11 um that is 22 um, and the first run's box
  was 20.4 um.
* The top's pin places were compared with release 1.2's by a one-off
  comparison of the DEFs. ``make g11-check-top`` does not hold them to
  release 1.2's.
* The read clocks hang on the tree above its leaves (depth 1), which the
  1.0 GHz part chose for its falling-edge read data. The grade may hang
  them lower, and the buffer at each pin (BUFx6f) was not compared with
  other drives.
* All timing figures here are the flow's own, not sign-off's. No ``signoff
  run`` and no equivalence check of the grade's netlists ran (the
  high-effort quad netlist included), and hold was read only from the
  flow's repairs.
