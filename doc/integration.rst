Rovereto-VBORX integration notes
================================

Rovereto-VBORX is a hard block of about 101 x 300 um (first floorplan, 5
lanes), placed with its west edge beside the four receive AFEs, its east edge
toward the pixel pipeline and its north and south edges on the frame-memory
read bus. It has 20 lanes (``LANES_PER_QUAD`` = 5), four quads that are
hardened once and placed four times inside it, and one SRAM per lane. This
page lists what the chip must supply and what it gets. The ports and
registers are specified in "Rovereto-VBORX interface", and the design in
"Rovereto-VBORX specification".

Figures taken from a run are marked with it. Figures that rest on the SRAM's
typical-only timing view or on the quad's timing abstract are estimates, and
are marked so. The first runs stopped at detailed placement with ideal
clocks, so no routed, extracted or signed-off figure exists yet.

Views
-----

Make puts every view under ``build/``, and the constraints live in the
source tree.

.. list-table::
   :header-rows: 1
   :widths: 26 22 36 16

   * - view
     - make target
     - file
     - state
   * - synthesized netlist
     - ``synth-quad``, ``synth-top``
     - ``build/quad/synth.v``, ``build/top/synth.v`` (quad as a black box)
     - built
   * - placed layout (DEF)
     - ``quad-def``, ``top-def``
     - ``build/quad/place.def``, ``build/top/place.def``
     - built
   * - quad abstract (LEF)
     - ``quad-abstract``
     - ``build/quad/abstract/vborx_quad.lef``
     - built, from placement
   * - quad timing (Liberty per corner)
     - ``quad-abstract``
     - ``build/quad/abstract/vborx_quad_slow.lib``, ``_typical.lib``,
       ``_fast.lib`` (SS, TT, FF)
     - built, from placement, estimate
   * - constraints, top
     - 
     - ``constraints/vborx_func.sdc``, ``constraints/vborx_shift.sdc``
     - in the source tree
   * - constraints, quad
     - 
     - ``constraints/vborx_quad_func.sdc``,
       ``constraints/vborx_quad_shift.sdc``
     - in the source tree
   * - GDS of both levels
     - 
     - ``build/quad/final.gds``, ``build/top/final.gds`` (where sign-off
       reads them)
     - not yet built
   * - routed netlist, SPEF, block LEF and Liberty of the top
     - 
     - 
     - not yet built

The routing and finishing stages, which make the GDS, the routed netlists and
SPEF, and the block's own LEF and Liberty for the chip, are not yet in the
Makefile. ``make place`` runs both levels through detailed placement, and
``make pictures`` draws them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 52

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
     - not critical
     - bring the scan shift clock in test mode, and hold it low in function

The duty cycle of ``qclk`` and ``cclk`` matters because both SRAM ports and
the sample capture flops take the falling edge. ``aclk`` and ``cclk`` are
timed as one synchronous pair, so any offset between their edges at the
pins comes straight off the hold margin of the paths between them. The block
assumes none.

Clock tree latency
   The chip balances its ``cclk``, ``aclk``, ``mclk`` and ``tclk`` trees to
   the block's internal insertion, because every port budget but the AFE
   samples counts from the mean clock arrival at the block's port registers.
   The block's trees are built to a common insertion of about 350 ps below
   each root mux, and to at most 600 ps from any clock pin to any sink
   (both targets, to be measured in the first clock tree run). The
   AFE samples are timed from ``qclkN`` at the block's pin, so the chip
   does not balance ``qclkN``. It delivers each quad's clock and samples
   with the relation given under "Port budgets".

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
     - 16 ns (4 cycles of ``qclkN`` at 250 MHz, the lowest lane rate)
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
synchronizers, so the tester controls them.

Test
----

``test_mode`` and ``scan_en`` are static: both 0 in function, both 1 in scan
shift. In test mode a root mux at each of the seven functional clocks passes
``tclk``, and every clock gate is held open. The block has 20 chains, each
on one functional clock and inside one level, with falling-edge flops first
and no lockup latches:

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - level
     - domain
     - flops a chain (first placement, 5 lanes)
   * - ``[4q+3:4q]``
     - quad ``q``
     - ``qclk0`` .. ``qclk3``
     - 572 or 573
   * - ``[17:16]``
     - top
     - ``cclk``
     - 1,933 and 1,934
   * - ``[18]``
     - top
     - ``aclk``
     - 1,427
   * - ``[19]``
     - top
     - ``mclk``
     - 288

The longest chain sets the shift time, about 1,934 cycles of ``tclk``
(19.3 us at 100 MHz) a pattern. Only function and scan shift are timed
modes. Capture runs at the ``tclk`` period with ``scan_en`` low and
``test_mode`` high, where every functional domain runs on ``tclk``. It has no
constraints of its own, and hold on paths between functional domains is not
checked in it.

Port budgets
------------

Every budget but the AFE samples counts from the mean clock arrival at the
block's port registers, as for any hardened block whose internal latency the
chip's tree balances. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output loaded with 4 fF.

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
   * - every port in scan shift
     - ``tclk``
     - 0
     - 2000
     - input and output delay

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
``CTRL.enable`` is 0, and ``lockn`` stays high for at least 256 ``cclk``
cycles each time it rises.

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
     - lowest lane rate for 4K 120 Hz
   * - 3
     - 2.85 Gbps
     - 1.79 Gbps
   * - 4
     - 3.8 Gbps
     - 2.38 Gbps
   * - 5
     - 4.0 Gbps
     - 2.97 Gbps

The top-level testbench's workload run delivers 1.88 pixels a cycle at
20 lanes.

Power
-----

The block has one supply, ``VDD``, and ground, ``VSS``. Its supply pins are
its M9 straps, 1.6 um wide and repeating every 16.2 um for each rail. The
chip feeds them at bump sites on M9, each rail on a staggered array of
50 um pitch, and every site must land on a strap of its own rail. Signals
inside the block route up to M7. M8 and M9 carry the block's power over its
whole area.

The static IR drop limit is 3% per rail (18.9 mV at 0.63 V), from the bump
sites to every cell. The levels share it because their drops add: 0.8% inside
a quad and 2.2% in the top, from the bump sites to every pin of the top's
cells, SRAMs and quads. The drop of the package and of the chip's own grid up
to the bump sites lies outside this budget. The analysis takes each SRAM at
4 mW, an estimate, since the kit has no power view of the macro. The IR
analysis has not been run yet.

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
