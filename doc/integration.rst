Rovereto-VBORX integration notes
================================

Rovereto-VBORX is a hard block of 101.14 x 299.16 um (release run 1.1), placed
with its west edge beside the four receive AFEs, its east edge toward the
pixel pipeline and its north and south edges on the frame-memory read bus.
It has 20 lanes (``LANES_PER_QUAD`` = 5) in four quads of 46.71 x 63.72 um
(release run 1.1), which are hardened once and placed four times inside it, and
one SRAM per lane. The ports and registers are specified in "Rovereto-VBORX
interface", and the design in "Rovereto-VBORX specification".

Every figure here names the run that made it. Figures that rest on the
SRAM's typical-only timing view are estimates, and are marked so.

Hand-off views
--------------

``make handoff`` writes the views of what is released, into
``build/handoff/quad`` and ``build/handoff/top``. The quad is release 1.2's,
which release 1.3 did not change. The top is release 1.3's, the metal-only
change on release 1.2's routed top, and its views are written from that
change's routed DEF and GDS after ``make eco-release-check`` has matched the
DEF to the checksums of a clean build of release 1.3's commit. It runs after
``make signoff``, because the SPEF is sign-off's extraction of the released
configuration. The top is the block that the chip places. The quad's views
are there for a hierarchical flow that reads the top's netlist with each
quad copy as a block of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - view
     - files (``vborx`` at the top, ``vborx_quad`` in the quad)
     - written from
   * - layout
     - ``vborx.gds``
     - the released GDS, with the cells' and the quad's GDS merged in.
       The kit has no layout of the SRAM, so each ``fakeregfile_64x64`` is
       an empty cell of that name, to be filled with the memory's own
       layout
   * - abstract
     - ``vborx.lef``
     - the released layout: pins, supply pins and an obstruction over the
       whole outline on every layer that the level uses (M1 to M9 at the
       top, M1 to M6 in the quad)
   * - timing
     - ``vborx_slow.lib``, ``vborx_typical.lib``, ``vborx_fast.lib`` (SS,
       TT, FF)
     - one session a corner, see below
   * - netlist
     - ``vborx.v``
     - the released DEF, scan chains stitched, without fill and tap
       cells; the top instantiates ``vborx_quad`` and ``fakeregfile_64x64``
       as cells
   * - parasitics
     - ``vborx_SS.spef``, ``vborx_TT.spef``, ``vborx_FF.spef``
     - copied from sign-off's extraction of the released configuration
       (``vborx_quad`` for the quad, ``vborx_eco`` for the top)
   * - constraints
     - ``vborx_func.sdc``, ``vborx_shift.sdc``, ``grades.tcl``
     - copied from the source tree; each constraint file reads its periods,
       uncertainties and bounds from the grade table beside it, in the
       1.0 GHz column

The timing views are written with one corner loaded in each session, with
no driving cell on the inputs, so that the model counts no input driver into
its arcs. The clocks' source latency is set to zero before writing, so the
chip adds its own latency to the model's insertion. The quad's views are
written from ``constraints/vborx_quad_views.sdc``, which leaves the mode
free (``test_mode`` and ``scan_en`` are not held) and keeps only the
exceptions that hold in both modes, so each view carries the arcs and checks
of function and scan shift together. They are the abstract that the top was
built and signed off on. The top's views are written from its functional
constraints on sign-off's parasitics of their corner, and hold the function
mode alone.

Sign-off extracts ASAP7 with one set of rules, so the three SPEF files of a
level hold the same values. The quad's SPEF describes one copy and is read
under each instance (``read_spef -path u_quad0`` and so on).

The constraints of both modes compute the port budgets with
``at_mean_arrival``, one of the sign-off command's Tcl procedures, which
they source from ``/opt/signoff/sdc.tcl``. On the built tree it gives
``-clock CLK -reference_pin PIN`` with the port register whose clock arrival
lies nearest the mean of that clock's registers, at every corner. A chip
flow without these procedures must replace those lines with that reference
pin or with the mean latency as a number.

View checks
-----------

``make handoff-checks`` checks the views against each other where an error
would cost integration, and ``make handoff-checks-bad`` runs each check on a
damaged view (``tests/cases``), where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - target
     - compares
     - damaged case
   * - ``handoff-timing``
     - The worst setup and hold slack into and out of each quad copy, with
       the top timed on the quad's Liberty and timed flat through the
       quads' netlists and SPEF, in both modes at SS and FF. Setup must
       agree within 30 ps and hold within 10 ps.
     - the fast view carrying the slow corner's arcs
   * - ``handoff-lef-pins``
     - Each level's LEF against its routed DEF: the outline, and every port
       a pin with the same direction, layers and shapes.
     - a pin moved by one track, one on the wrong layer, one missing
   * - ``handoff-ports``
     - Each level's netlist ports against its LEF's signal pins, bit by
       bit, with their directions.
     - a bus one bit short, an input turned into an output
   * - ``handoff-release``
     - Each level's views against its released layout: the GDS byte for
       byte, every net of the netlist and of each SPEF joining the same
       pins as in the released DEF, and the DEF and SPEF that each timing
       view was made from. The top's netlist is also proved equal to the
       patched synthesis.
     - release 1.2's top views (GDS, netlist, SPEF and a slow view of its
       DEF), each of which must fail, and the proof of difference on its
       netlist

The hold tolerance is the 10 ps that each level keeps in hand in its hold
repair: an abstract that reads hold better than flat by more than that can
let the chip close a path that fails. The setup tolerance is the 30 ps setup
uncertainty at 1.0 GHz, which a view error of that size would use up.

On the views of release 1.4's release run (release 1.2's quad and release
1.3's top), with sign-off's parasitics of both levels, the checks gave:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - result
   * - ``handoff-lef-pins``
     - pass at both levels (quad 691 pins, top 860, outlines equal)
   * - ``handoff-ports``
     - pass at both levels (quad 689 port bits, top 858, and the two
       supplies in the LEF alone)
   * - ``handoff-release``
     - pass at both levels: each GDS is the released one, the 10,887 nets
       of the quad and the 30,816 of the top join the same pins in the
       netlist and in each SPEF as in the released DEF, the top's three
       timing views were made from the released DEF and their corner's
       SPEF, and the top's netlist is proved equal to the patched synthesis
   * - ``handoff-timing``
     - 61 of 64 figures pass. Three fail, all hold into a quad in scan shift,
       where the views read worse than flat timing: quad 0 by 53.4 ps at SS
       and 18.7 ps at FF, quad 3 by 21.7 ps at SS, each with over 40 ps in
       hand. Release 1.2's views gave the same figures.
   * - ``handoff-checks-bad``
     - each check fails on its damaged view, and release 1.2's top views
       fail the release check (GDS, netlist, each SPEF and the slow view)
       and the proof

An earlier quad Liberty was written in a session in which the layout tool's
own extraction did not reach the timer, so its arcs carried no wire delay,
and hold into the quads read up to 26 ps better than flat. The abstract
session now reads its extraction back as SPEF. The three failures stand on
the pending list: the chip should time hold into the handshake inputs in
scan shift flat, from the netlists and SPEF of both levels.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 14 50

   * - port
     - frequency
     - duty cycle at the pin
     - the chip must
   * - ``qclk0`` .. ``qclk3``
     - lane rate / 4, 250 MHz to 1.0 GHz
     - 45 to 55%
     - bring each quad's receive PLL clock from its AFE, together with the
       AFE's samples. The four clocks are asynchronous to each other.
   * - ``cclk``
     - 1.0 GHz
     - 45 to 55%
     - bring the system PLL clock
   * - ``aclk``
     - 500 MHz
     - not critical
     - bring ``cclk`` divided by two in the clock unit, each rising edge
       aligned with a rising edge of ``cclk`` at the block's pins
   * - ``mclk``
     - 800 MHz
     - not critical
     - bring the frame-memory controller's clock
   * - ``tclk``
     - 100 MHz
     - 50% (timed)
     - bring the scan shift clock in test mode, and hold it low in function

The duty cycle of ``qclk`` and ``cclk`` matters because both SRAM ports and
the sample capture flops take the falling edge, and the constraints time
those half-cycle paths at both ends of the range. ``aclk`` and ``mclk``
clock no falling-edge register. ``tclk`` reaches the falling-edge flops at
the head of each quad chain and the SRAM ports in shift, and is timed with
an ideal waveform, which leaves those half-cycle paths 5 ns. ``aclk`` and ``cclk`` are timed as one synchronous pair, so any
offset between their edges at the pins comes straight off the hold margin of
the paths between them. The block assumes none.

Insertion delay
   The chip balances its ``cclk``, ``aclk``, ``mclk`` and ``tclk`` trees to
   the block's internal insertion, because every port budget but the AFE
   samples counts from the mean clock arrival at the block's port
   registers. The AFE samples are timed from ``qclkN`` at the block's pin,
   so the chip need not balance ``qclkN``. It delivers each quad's clock and
   samples with the relation given under "Port budgets". The table gives the
   insertion from each clock pin to its registers, flat through the quads,
   in function (``tclk`` in scan shift).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``qclk0`` .. ``qclk3``
     - 337 to 375
     - 242 to 261
     - 188 to 199
   * - ``cclk``
     - 338 to 352 (SRAM read clocks 387)
     - 241 to 260 (SRAM read clocks 279)
     - 188 to 212 (SRAM read clocks 221)
   * - ``aclk``
     - 377 to 399
     - 278 to 298
     - 222 to 243
   * - ``mclk``
     - 343 to 350
     - 259 to 264
     - 212 to 217
   * - ``tclk`` (scan shift)
     - 434 to 525
     - 313 to 360 (SRAM read clocks 364)
     - 245 to 270 (SRAM read clocks 284)

The figures come from the clock check's flat sessions (the script of
``make check-clocks``) on the final layouts of release run 1.1, with
sign-off's parasitics of both levels. Each range runs from the earliest to
the latest register of the clock, and an SRAM clock pin is named where it
is later still. The SRAM read clocks hang on tap buffers one level below
the cclk root buffer, two SRAMs a buffer, so they come after the registers
that read them, and the read data has its half cycle from a sharp edge. In
scan shift at SS, ``tclk`` reaches the quads' capture flops 525 ps after its
pin and spreads over 90 ps, within the 600 ps and 100 ps targets. The trunk
aims the aclk domain 40 ps earlier than its placement estimate, which its
routed tree overran by 57 ps in an earlier layout, so that the quads'
outputs into aclk registers keep their hold in shift without buffers.

Resets
------

Each domain has its own asynchronous, active-low reset. The resets may
assert and release in any order, and each alone has a defined effect
("Rovereto-VBORX interface", "Resets"). A reset pin must stay low for at least
4 cycles of the slowest clock that samples it:

.. list-table::
   :header-rows: 1

   * - pin
     - clocks that sample it
     - minimum low time
   * - ``qrst0_n`` .. ``qrst3_n``
     - its ``qclkN``, ``cclk``, ``aclk``
     - until ``qclkN`` has run for 4 cycles, and at least 16 ns (4 cycles
       of ``qclkN`` at 250 MHz, the lowest lane rate)
   * - ``crst_n``
     - ``cclk``, ``aclk``
     - 8 ns (4 cycles of ``aclk``)
   * - ``aresetn``
     - ``aclk``, ``cclk``
     - 8 ns (4 cycles of ``aclk``)
   * - ``mrst_n``
     - ``mclk``
     - 5 ns (4 cycles of ``mclk``)

Inside its own domain a reset asserts at once. Every other domain that must
know about it samples the pin through an ordinary 2-flop synchronizer, so
that no asynchronous clear reaches logic on another running clock. Such a
synchronizer sees the pin only at its own clock edges, and a pulse shorter
than a cycle can fall between two edges and be missed. If the ``cclk`` side
missed a quad reset, for example, it would keep reading that quad's buffers
with read pointers that no longer match the cleared write pointers. Four
cycles give every synchronizer three or more clean samples of the low level,
even when the edges at either end of the pulse fall in the flop's setup or
hold window.

In test mode the reset pins drive the block's resets directly, without the
synchronizers, so the tester controls them (see "Scan").

Scan
----

``test_mode`` and ``scan_en`` are static: both 0 in function, both 1 in scan
shift. In test mode a root mux at each of the seven functional clocks passes
``tclk``, and every clock gate is held open. The tester holds every reset pin
(``qrst0_n`` .. ``qrst3_n``, ``crst_n``, ``aresetn``, ``mrst_n``) high while
it shifts. The registers' resets are synchronous and act through the scan
flops' D side, which shift does not sample, so a pulse would not disturb
the chains; the shift constraints hold the reset pins at 1 by case
analysis, so the reset nets are constant in shift and carry no hold repair.
In a capture cycle a reset pin that is low resets its registers directly,
since test mode bypasses the reset synchronizers.

The block has 20 chains, each on one functional clock and inside one level,
with falling-edge flops first and no lockup latches. The lengths are those
that the scan stitch recorded in release run 1.1:

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - level
     - domain
     - flops a chain (falling-edge flops at its head)
   * - ``[4q]``, ``[4q+1]``, ``[4q+2]``, ``[4q+3]``
     - quad ``q``
     - ``qclkq``
     - 572 (21), 573 (18), 572 (20), 573 (21)
   * - ``[16]``, ``[17]``
     - top
     - ``cclk``
     - 1,933 and 1,934
   * - ``[18]``
     - top
     - ``aclk``
     - 1,371
   * - ``[19]``
     - top
     - ``mclk``
     - 288

The longest chain sets the shift time, 1,934 cycles of ``tclk`` (19.3 us at
100 MHz) a pattern. Only function and scan shift are timed modes. Capture
runs at the ``tclk`` period with ``scan_en`` low and ``test_mode`` high,
where every functional domain runs on ``tclk``. It has no constraints of its
own. The shift constraints time every D pin as well, so hold within a
capture cycle is met wherever shift meets it, the paths from the quads'
outputs into the top's synchronizers and snapshot registers included. Paths
from the reset pins are not timed in either, since shift holds them at 1.

Port budgets
------------

Every budget but the AFE samples counts from the mean clock arrival at the
block's port registers, as for any hardened block whose internal latency the
chip's tree balances. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output loaded with 4 fF. In function:

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 14 32

   * - ports
     - clock
     - min (ps)
     - max (ps)
     - meaning
   * - ``afe0_data`` .. ``afe3_data``
     - ``qclkN``
     - 30
     - 380
     - input delay from the rising edge of ``qclkN`` at the block's pin
   * - ``pix_data``, ``pix_ctrl``, ``pix_valid``
     - ``cclk``
     - -20
     - 450
     - output delay: the outputs settle within 550 ps of the clock edge and
       change no earlier than 20 ps after it
   * - ``axi_*`` inputs
     - ``aclk``
     - 0
     - 1000
     - input delay: the chip takes up to 1.0 ns of the 2.0 ns cycle
   * - ``axi_*`` outputs, ``irq``
     - ``aclk``
     - 0
     - 1000
     - output delay: the chip needs 1.0 ns after the pin
   * - ``fm_rdata_in``
     - ``mclk``
     - 0
     - 680
     - input delay: the controller sits across the die
   * - ``fm_rdata_out``
     - ``mclk``
     - 0
     - 500
     - output delay
   * - reset pins, ``lockn_in``
     - none
     - 
     - 1000
     - from the pin to the first register, clock latency ignored, no hold
   * - ``lockn``, ``htpdn``
     - none
     - 
     - 1000
     - from the last register to the pin, no hold
   * - ``scan_in``, ``scan_out``
     - none
     - 
     - 1000
     - unused in function, bounded like the asynchronous pins

In scan shift every output, and every input but ``tclk``, ``test_mode``,
``scan_en`` and the reset pins, has 2.0 ns of input or output delay (0 ps
minimum) against ``tclk``, which leaves the block 8 ns of each 10 ns cycle.

Each top port meets a top-level buffer before any quad pin. The frame-memory
bus passes through exactly two ``mclk`` registers, so ``fm_rdata_out`` is
``fm_rdata_in`` two ``mclk`` cycles later.

Lock and hot-plug lines
-----------------------

``lockn`` and ``htpdn`` are driven levels, where 0 means pull the line low and
1 means release it. The chip turns each into an open-drain driver on the
shared V-by-One line, with the line's pull-up outside. ``lockn_in`` is the
LOCKN line as read back, which another receiver may hold low. The block
synchronizes it on ``cclk``. Both outputs are high (released) from the moment
``crst_n`` falls. ``htpdn`` is also high while ``aresetn`` is low or
``CTRL.enable`` is 0, and ``lockn`` stays high for at least the hold time
each time it rises: 256 ``cclk`` cycles, or from release 1.3 up to 2,048 as
``CTRL.lock_hold`` selects. Software sets the field once for the slowest
transmitter that the product meets; it is kept across ``aresetn`` alone.

Release 1.3 registers
---------------------

Release 1.3 added ``CTRL.lock_hold`` as a metal-only change on spare cells,
and two of its consequences matter to the chip.

Five registers are in no scan chain, since taking a flop into a chain would
have broken and rejoined chain wires across the top. Scan shift and capture
do not test them or the patch logic in front of them, and the chains and
their lengths are release 1.2's. The chip's test coverage figures must leave
them out.

.. list-table::
   :header-rows: 1

   * - register
     - holds
   * - ``u_link_ctrl.hold_count[8]`` .. ``[10]``
     - the lock-line hold counter's bits 8 to 10 (``CTRL.lock_hold`` 1 and
       above)
   * - ``u_regs.lock_hold[0]``, ``u_regs.lock_hold[1]``
     - ``CTRL.lock_hold`` (``CTRL[13:12]``)

The layout names each by the spare flop that holds it (``make eco-final``
writes the pairs to ``build/eco/unscanned.txt``).

The register block's view of ``crst_n`` (its ``vborx_sync`` on ``aclk``)
has no reset since release 1.3, so that ``CTRL.lock_hold`` can tell a reset
of both domains from ``aresetn`` alone. It follows ``crst_n`` while the
register block is in reset, and events from ``cclk`` in the first two
``aclk`` cycles after a register reset are now taken, where release 1.2
dropped them. After power-up its two flops hold unknown values until two
``aclk`` edges have passed with the clock running, so ``aresetn`` must be
held low for at least those two edges, as the 4-cycle minimum above
already gives.

Lane rates
----------

Each lane runs at 1.0 to 4.0 Gbps (``qclk`` at 250 MHz to 1.0 GHz), and its
rate may differ from four times its ``qclk`` by up to 1000 ppm either way. The
output takes at most 2 pixels a ``cclk`` cycle, and the block is specified for
at most 1.9:

.. list-table::
   :header-rows: 1

   * - bytes per pixel
     - highest lane rate at 20 lanes
     - lowest lane rate for 4K 120 Hz at 48-pixel blocks
   * - 3
     - 2.85 Gbps
     - 1.81 Gbps
   * - 4
     - 3.8 Gbps
     - 2.41 Gbps
   * - 5
     - 4.0 Gbps
     - 3.00 Gbps

The top-level testbench's workload run delivers 1.88 pixels a cycle at
20 lanes.

Power
-----

The block has one supply, ``VDD``, and ground, ``VSS``. Its supply pins are
its M9 straps, 1.6 um wide and running the block's full height, 12 for each
rail, repeating every 8.1 um with ``VSS`` 2.6 um beside each ``VDD`` (the
LEF of release run 1.1). The
chip feeds them at bump sites on M9, each rail on a staggered array of 50 um
pitch, and every site must land on a strap of its own rail. Signals inside
the block route up to M7. M8 and M9 carry the block's power over its whole
area, and the LEF blocks every layer from M1 to M9 over the outline.

The static IR drop limit is 3% per rail (18.9 mV at 0.63 V), from the bump
sites to every cell. The levels share it because their drops add: 0.8% inside
a quad, from its M6 pins to its cells, and 2.2% in the top, from the bump
sites to every pin of the top's cells, SRAMs and quads. The drop of the
package and of the chip's own grid up to the bump sites lies outside this
budget. The analysis takes each SRAM at 4 mW, an estimate, since the kit has
no power view of the macro.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west
     - each quad's ``afeN_data``, ``qclkN`` and ``qrstN_n``, level with its
       quad (quad 0 to the north), and ``tclk`` at mid height
     - M4
   * - east
     - ``pix_data``, ``pix_ctrl``, ``pix_valid``, ``cclk``, ``crst_n``,
       centred at mid height
     - M4
   * - north
     - ``fm_rdata_in``, ``mclk``, ``mrst_n``, east of the quad column
     - M5
   * - south
     - ``fm_rdata_out`` east of the quad column; scan and test ports, link
       lines, AXI, ``irq``, ``aclk`` and ``aresetn`` under the quad column
     - M5

SRAM timing view
----------------

Each lane buffer is a ``fakeregfile_64x64`` from the kit. Its Liberty view
exists for the typical corner only, so every corner times it with that view
and a derate of 10% either way in the constraints, in place of the 5% on
cells and nets. Setup and hold at its pins, and the clock-to-output of its
read port, are therefore estimates at SS and FF, and so is every slack
figure of a path into or out of an SRAM. The kit's Verilog model has the
wrong ports, so the netlist is simulated with the project's own model
(``rtl/fakeregfile_64x64.sv``). The kit has no power view of the macro
either, which is why the IR analysis takes 4 mW for each.

Sign-off state
--------------

Both levels are signed off as release 1.4, whose layout is release 1.3's:
one ``make signoff`` on a clean checkout of commit ``181a26b`` gave
SIGNOFF PASS for ``vborx_quad``, for release 1.2's ``vborx`` and for the
ECO'd top ``vborx_eco``, and every check of the project's own passed on both
tops. Hold slack and hold buffers per level, corner and mode are tabulated in
:doc:`hold_closure`. Two items stay open: three figures of the views against
flat timing (above), and 1 track of global-route overflow at the top, which
detailed routing cleared without a violation.

The register-side mend of release 1.6's RTL (a ``COUNTER_CLEAR`` write
against a snapshot that completes at the write's own edge, and ``htpdn``
during a register reset with ``CTRL.enable`` clear) is in the 1.1 GHz
grade's layout and in the 1.0 GHz ECO'd top that sign-off has passed in a
working run, where it adds ``u_link_ctrl.enable_q`` (``CTRL.enable`` as
``htpdn`` takes it, one ``cclk`` cycle late) to the registers that no scan
chain holds. The 1.0 GHz views above are release 1.3's top and still carry
both faults until release 1.6's release run writes them again.

The 1.1 GHz grade
-----------------

The 1.1 GHz grade is the same block with ``qclk0`` to ``qclk3`` and ``cclk``
at 0.909 ns. It keeps the 1.0 GHz part's outline (101.142 by 299.16 um),
ports and pins, so a chip floorplan takes either grade in the same place.
Its quads are six sites wider (47.034 by 63.72 um, 2,997 um2), inside the
top, which changes nothing at the top's pins. ``make g11-handoff`` writes its
views into ``build/g11/handoff/quad`` and ``build/g11/handoff/top`` under the
same file names as ``make handoff``. The grade has no metal-only change, so
both levels come from its own routed quad and top and from sign-off's
extraction of ``vborx_quad_g11`` and ``vborx_g11``. The constraint files are
the grade's own, copied under the 1.0 GHz names, and each reads the grade
table beside it with ``speed_grade`` set to ``g11``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 16 44

   * - port
     - period
     - duty cycle at the pin
     - the chip must
   * - ``qclk0`` to ``qclk3``
     - 0.909 ns (1.1 GHz) and slower, lane rate / 4
     - 45 to 55%
     - bring each quad's receive clock with its samples, as for the 1.0 GHz
       part
   * - ``cclk``
     - 0.909 ns
     - 45 to 55%
     - bring the system clock
   * - ``aclk``
     - 1.818 ns
     - not critical
     - bring ``cclk`` divided by two, each rising edge aligned with a rising
       edge of ``cclk`` at the block's pins
   * - ``mclk``
     - 1.25 ns
     - not critical
     - as for the 1.0 GHz part
   * - ``tclk``
     - 10 ns
     - 50% (timed)
     - as for the 1.0 GHz part

The sample capture flops and the SRAM write ports still take the falling
edge of ``qclk``, so the duty-cycle range matters as before. At 0.909 ns it
moves the falling edge by 45.5 ps either way, and the capture window of the
flat insertion is 100 to 385 ps ("Speed grade at 1.1 GHz" in the
specification).

In the grade each SRAM reads on the rising edge of ``cclk``, where the
1.0 GHz part reads on the falling edge. The read slice gives the SRAM the
next value of its read pointer and read enable, so the SRAM reads at the
edge at which those registers load, and no port's latency changes ("Read
data at 0.909 ns" in the specification). The pins see no difference. A
memory that replaces ``fakeregfile_64x64`` must take address and enable on
the rising edge of its read clock, with a hold check on that same edge.

The grade top's LEF gives every pin the same name, direction, layers and
shapes in the same places as the 1.0 GHz top's (860 pins), which ``make
g11-handoff-checks`` compares pin by pin, and the top's floorplan puts them
at release 1.2's places from the pin table whatever the quad's width
(``make check-pins``). The quad's LEF differs in its width only.

.. list-table:: power on the run ``test=bpp5``, function, at sign-off's power corner (mW)
   :header-rows: 1

   * - level
     - 1.0 GHz part, total
     - 1.0 GHz part, leakage
     - 1.1 GHz grade, total
     - 1.1 GHz grade, leakage
   * - quad
     - 4.192
     - 0.0035
     - 4.663
     - 0.0044
   * - top (quads and SRAMs included)
     - 219.6
     - 2.593
     - 232.9
     - 2.590

The 1.0 GHz figures come from ``make signoff`` on a clean clone of commit
``7b1afde`` (``vborx_quad`` and ``vborx_eco``), the grade's from ``make
g11-signoff`` at commit ``7c2134a`` (runs/g11_closure.rst). The SRAMs'
share (206.9 and 219.5 mW) rests on the kit's typical view alone, so it is
an estimate, and glitch power is left out.
