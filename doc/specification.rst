Rovereto-VBORX specification
============================

Rovereto-VBORX is the receive link layer of a 16-lane V-by-One HS input for a
4K 120 Hz timing controller, in ASAP7 at 1.0 GHz. Each lane arrives from its
analog front end (AFE) as 16 oversampled bits per ``qclk`` cycle. We recover
the bits, find the 10-bit symbols, decode 8b/10b, descramble, pack bytes into
pixels, buffer each lane in its own two-clock SRAM, deskew the lanes on
markers and hand two pixels per ``cclk`` cycle to the pixel pipeline on the
east edge. A 144-bit frame-memory read bus passes from the north edge to the
south edge through exactly two ``mclk`` registers.

What is seen at the ports and registers is in :doc:`interface`. This page
explains how the block is built, and derives its main sizes and margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - partition
     - ``vborx_quad``
     - ``u_quad0`` to ``u_quad3``
     - ``LANES_PER_QUAD`` lane receivers, the SRAM write side, configuration
       and status handshakes
   * - top
     - ``vborx``
     - one
     - clock muxes, one SRAM per lane, read slices, deskew, reassembly, link
       control, registers, frame-memory pass-through

The quad is hardened once and placed four times, so ``LANES_PER_QUAD`` is set
once for the whole block. Lane ``L*q + k`` is lane ``k`` of quad ``q``.

Throughput
----------

A lane at rate ``R`` in ``b``-byte mode gives ``R / (10 b)`` pixels a second.
At 4.0 Gbps in 4-byte mode that is 100 Mpixel/s, or 0.1 pixel per ``cclk``
cycle, and 1.6 for 16 lanes. The output takes 2 pixels a cycle, so it has
idle cycles and never needs back-pressure. We keep 5% of the output for clock
offset and marker stalls, so the input is limited to 1.9 pixels a cycle
(the supported combinations are listed in :doc:`interface`). 4K at 120 Hz
with standard blanking (4400 x 2250 x 120) needs 1.19 pixels a cycle.

Data path in a quad
-------------------

Every unit below runs on the quad's ``qclk``, one instance per lane.

Sample capture
   The 16 samples are captured on the falling edge of ``qclk`` and retimed to
   the rising edge. Sample transitions reach the pin 30 to 380 ps after the
   rising edge, so the falling edge samples the middle of the stable window
   when the capture flops' clock insertion ``I`` is small. With a duty cycle
   of 45 to 55%, setup needs ``450 + 0.95 I - 30 - t_su > 380`` and hold needs
   ``550 + 1.05 I + 10 + t_h < 1030`` (ps, 5% OCV on the insertion). With
   ``t_su`` and ``t_h`` near 20 ps this holds for ``I`` from about 0 to
   430 ps. We hold the capture flops' insertion between 100 and 430 ps at every
   corner. The inputs then need no hold buffers in spite of the tree behind
   them.

Phase picker
   See "Phase picker" below.

Gearbox and comma aligner
   A bit accumulator takes 3 to 5 bits a cycle and emits a 10-bit symbol when
   ten bits at the current boundary are held (0.4 symbols a cycle on
   average). The aligner searches K28.5 in both disparities at all ten
   offsets and locks the boundary after ``CTRL.commas`` consistent commas.

Decoder, descrambler, packer
   8b/10b decoding with running disparity and error flags, the additive
   descrambler, and the byte-mode packer that writes one SRAM word a pixel,
   as :doc:`interface` states.

SRAM write side
   The write data register, the 6-bit write address and the 7-bit binary and
   Gray write pointers. The Gray pointer is loaded one stage after the word
   is presented to the SRAM, so it never announces a word before the SRAM
   holds it, at any lane rate (design review R4). At 1.0 Gbps the write edge
   comes 2 ns after the word is presented, and the pointer one cycle (4 ns)
   after the word, so the read side, two synchronizer stages and two delay
   stages later, always finds the word written.

Top level
---------

SRAMs
   One ``fakeregfile_64x64`` per lane behind ``vborx_lane_ram``. Both ports
   are clocked on the falling edge through an inverter in the wrapper. A
   write launched by the quad's rising edge then has half a cycle of setup and
   about half a cycle of hold margin, so the macro's 50 ps hold, from a
   typical-only view that holds at every corner, needs no hold buffers.

Read slice
   One per lane, in front of its SRAM's pins: the Gray write pointer
   synchronizer, two more delay stages, the occupancy, the read pointer and
   address, the read data register and marker detection. A read address
   launched at a rising edge is sampled by the SRAM at the next falling edge,
   and its data is captured at the rising edge after that.

Deskew
   During alignment each lane drops words until a marker is at its head and
   stalls there. The release, once all lanes hold a marker, comes from a
   pipelined AND over the lanes with equal latency to every lane, so all
   lanes leave the marker in the same cycle.

Reassembly
   All lanes are read in lock step into a double-buffered group register and
   sent two pixels a cycle.

Link control
   Gathers bit and word lock through synchronizers, drives ``lockn`` and
   ``htpdn``, reads the line back on ``lockn_in`` and sequences training.

Registers
   32-bit AXI4-Lite on ``aclk``, with the configuration handshake to each
   quad and the status snapshots back.

Frame-memory pass-through
   144 bits, two ``mclk`` register stages, the first at the north edge and
   the second at the south edge, so each long wire has a whole cycle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - relation
   * - ``qclk0`` .. ``qclk3``
     - 1.0 ns
     - quad's receive PLL
     - asynchronous to all, each other included
   * - ``cclk``
     - 1.0 ns
     - system PLL
     - synchronous to ``aclk``
   * - ``aclk``
     - 2.0 ns
     - ``cclk`` / 2, edge-aligned
     - generated clock of ``cclk``
   * - ``mclk``
     - 1.25 ns
     - frame-memory controller
     - asynchronous
   * - ``tclk``
     - 10 ns
     - scan shift
     - shift mode only

Setup uncertainty is 3% of each period and hold uncertainty 10 ps. A clock
mux behind ``vborx_clock_mux`` at each of the seven functional roots selects
``tclk`` in test mode, so the quad's ``qclk`` pin carries ``tclk`` in shift
mode. The modes are ``func`` (``test_mode`` and ``scan_en`` 0) and ``shift``
(both 1).

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signal
     - scheme
   * - ``qclkN``
     - ``cclk``
     - Gray write pointers, lane lock bits, quad reset
     - synchronizer
   * - ``qclkN``
     - ``cclk``
     - SRAM words
     - memory, qualified by the synchronized pointer
   * - ``aclk``
     - ``qclkN``
     - configuration
     - held data qualified by a synchronized request
   * - ``qclkN``
     - ``aclk``
     - counters and lane state
     - held snapshot qualified by a synchronized acknowledge
   * - ``aclk``
     - ``cclk`` and back
     - registers, status
     - synchronous, timed
   * - pins
     - each domain
     - resets, ``lockn_in``
     - synchronizer

Every asynchronous crossing is bounded by ``set_max_delay
-ignore_clock_latency`` of at most 1.0 ns with ``set_false_path -hold``.
``aclk`` is a divide-by-2 generated clock of ``cclk``, so their paths are
ordinary timed paths (design review R8).

Resets
------

Each domain has its own asynchronous active-low reset, synchronized inside
its domain by ``vborx_reset_sync``. Registers outside the synchronizers use
synchronous reset, since ASAP7's scan flops have no asynchronous reset. A
reset that must reach another running domain goes through a ``vborx_sync``
there, so both its assertion and its release are synchronized; an
asynchronous clear never reaches running logic of another clock. The effect
of each reset alone is in :doc:`interface`.
