Rovereto-VBORX interface
========================

This page is what a user of the block sees at its ports and registers. It is
written to verify from: every rule that a testbench needs is stated here once,
with its numbers. ``L`` stands for the sizing parameter ``LANES_PER_QUAD``
(3 to 5), so the block has ``N = 4L`` lanes. Lane ``L*q + k`` is lane ``k`` of
quad ``q``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 60

   * - port
     - direction
     - clock
     - meaning
   * - ``qclk0`` .. ``qclk3``
     - in
     - own
     - receive clock of quad 0 to 3, lane rate / 4 (250 MHz to 1.0 GHz)
   * - ``qrst0_n`` .. ``qrst3_n``
     - in
     - async
     - reset of quad 0 to 3, active low
   * - ``afe0_data`` .. ``afe3_data[16L-1:0]``
     - in
     - qclkN
     - oversampled line samples, 16 a lane a cycle
   * - ``cclk``, ``crst_n``
     - in
     - own
     - core clock (1.0 GHz) and its reset, active low
   * - ``pix_data[79:0]``
     - out
     - cclk
     - two pixels, pixel 0 of the pair in ``[39:0]``
   * - ``pix_ctrl[1:0]``
     - out
     - cclk
     - ``[0]`` group start, ``[1]`` flagged pair (see below)
   * - ``pix_valid``
     - out
     - cclk
     - both pixels valid
   * - ``aclk``, ``aresetn``
     - in
     - own
     - register clock (cclk / 2, edge-aligned) and its reset, active low
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - in/out
     - aclk
     - AXI4-Lite slave, 12-bit address, 32-bit data, no PROT
   * - ``irq``
     - out
     - aclk
     - interrupt, active high, level
   * - ``lockn``
     - out
     - async
     - lock line drive: 0 pulls the shared LOCKN line low
   * - ``htpdn``
     - out
     - async
     - hot-plug line drive: 0 pulls HTPDN low
   * - ``lockn_in``
     - in
     - async
     - the shared LOCKN line as read back
   * - ``mclk``, ``mrst_n``
     - in
     - own
     - frame-memory clock (800 MHz) and its reset, active low
   * - ``fm_rdata_in[143:0]``
     - in
     - mclk
     - frame-memory read data from the north edge
   * - ``fm_rdata_out[143:0]``
     - out
     - mclk
     - the same data two ``mclk`` cycles later, at the south edge
   * - ``tclk``
     - in
     - own
     - scan shift clock (100 MHz)
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - 0 and 0 in function, 1 and 1 in scan shift
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in/out
     - tclk
     - scan chains: ``[4q+3:4q]`` quad ``q``, ``[17:16]`` cclk, ``[18]`` aclk,
       ``[19]`` mclk

The AXI ports are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]`` and ``axi_rresp[1:0]``.

Quad ports
----------

The quad ``vborx_quad`` is hardened once and placed four times. Its clock port
is ``qclk``; in scan shift it carries ``tclk``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - meaning
   * - ``qclk``, ``qrst_n``
     - in
     - receive clock and reset
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in/out
     - scan control and four chains
   * - ``afe_data[16L-1:0]``
     - in
     - samples, lane ``k`` in ``[16k+15:16k]``
   * - ``wr_en[L-1:0]``
     - out
     - write enable of lane ``k``'s SRAM
   * - ``wr_addr[6L-1:0]``
     - out
     - write address, lane ``k`` in ``[6k+5:6k]``
   * - ``wr_data[51L-1:0]``
     - out
     - bits ``[50:0]`` of the SRAM word (format below), lane ``k`` in
       ``[51k+50:51k]``; the top writes bits ``[63:51]`` as 0
   * - ``wr_gray[7L-1:0]``
     - out
     - Gray-coded 7-bit write pointer, lane ``k`` in ``[7k+6:7k]``
   * - ``lane_bit_lock[L-1:0]``, ``lane_word_lock[L-1:0]``
     - out
     - lock state of each lane, from registers
   * - ``cfg_req``, ``cfg_data[16:0]``, ``cfg_ack``, ``cfg_want``
     - in/in/out/out
     - configuration handshake
   * - ``stat_req``, ``stat_ack``, ``stat_data[48L-1:0]``
     - in/out/out
     - status snapshot handshake

Every quad output comes straight from a register clocked by ``qclk``.

Quad handshakes
---------------

Both handshakes are four-phase, with data held by the sender. ``cfg_req`` and
``stat_req`` each enter the quad through a 2-flop synchronizer, and the quad
answers neither for 16 ``qclk`` cycles after its reset is released. The
requester changes ``cfg_data`` only while ``cfg_req`` and ``cfg_ack`` are both
low, holds its request high until it sees the acknowledge high, and starts
the next transfer only after the acknowledge has fallen.

.. list-table:: Configuration word ``cfg_data``
   :header-rows: 1
   :widths: 14 58 28

   * - bits
     - field
     - value after quad reset
   * - ``[L-1:0]``
     - polarity, lane ``k`` of the quad in bit ``k``
     - 0
   * - ``[6:5]``
     - bytes per pixel, coded as ``CTRL.bpp``
     - 1 (4 bytes)
   * - ``[7]``
     - descramble
     - 1
   * - ``[10:8]``
     - commas for word lock minus 1
     - 3
   * - ``[14:11]``
     - phase picker threshold
     - 8
   * - ``[15]``
     - counter clear toggle
     - 0
   * - ``[16]``
     - first word since the register side's reset
     - 0
   * - ``[4:L]`` below 5 lanes
     - 0
     - 

Configuration
   On the first ``qclk`` edge at which the synchronized ``cfg_req`` is high,
   ``cfg_ack`` is low and the hold-off is over, the quad takes ``cfg_data``
   and raises ``cfg_ack``. The settings apply from the next cycle.
   ``cfg_ack`` falls after the synchronized ``cfg_req`` has fallen.
   ``cfg_want`` is high from reset until the quad has taken a word. The
   lane error counters clear when the quad takes a word whose toggle differs
   from the last toggle it took, when it takes its first word after its own
   reset, and when it takes a word with bit 16 set, which the register side
   sends once after its own reset (its toggle restarts at 0 then). A word
   sent again with the same toggle never clears them.

Status snapshot
   On the first ``qclk`` edge at which the synchronized ``stat_req`` is
   high, ``stat_ack`` is low and the hold-off is over, the quad loads every
   lane's status into ``stat_data`` and raises ``stat_ack`` one cycle later.
   ``stat_data`` then holds until the next snapshot, and ``stat_ack`` falls
   after the synchronized ``stat_req`` has fallen. Lane ``k``'s status is
   ``stat_data[48k+47:48k]``: ``[15:0]`` code errors, ``[31:16]`` disparity
   errors, ``[32]`` bit lock, ``[33]`` word lock, ``[35:34]`` phase,
   ``[39:36]`` symbol boundary and ``[47:40]`` phase steps, the fields of
   ``LANE_ERRORS`` and ``LANE_STATE``.

Line coding
-----------

Samples
   Each lane delivers 16 samples a ``qclk`` cycle, 4 per unit interval (UI)
   at the nominal rate. Sample 0 (bit ``16k``) is the oldest. Sample
   transitions at the pin lie 30 ps to 380 ps after the rising edge of the
   quad's ``qclk``.

Symbols
   The line carries 8b/10b symbols. The first bit on the line is bit ``a`` of
   the 10-bit code ``abcdei fghj``, which carries byte bit 0 (``A``). The
   running disparity starts negative after reset and at word lock, and the
   first symbol after word lock (the locking K28.5, in either form) takes its
   own column without a disparity error. Symbols that arrive before word
   lock are neither decoded nor counted.

Lane rates
   1.0 Gbps to 4.0 Gbps (``qclk`` 250 MHz to 1.0 GHz), and to 4.4 Gbps
   (``qclk`` up to 1.1 GHz) in the 1.1 GHz grade. The lane rate may
   differ from ``4 * f(qclk)`` by up to 1000 ppm either way; the phase picker
   follows the drift, taking 3 bits instead of 4 when the sampling point wraps
   forward and 5 when it wraps backward.

Symbols with a meaning of their own

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - symbol
     - use
   * - D10.2
     - clock recovery pattern: sent while ``lockn`` is high; it has no comma
   * - K28.5
     - comma: word alignment; resets the descrambler and the byte position
   * - K28.3
     - marker: resets the byte position; the next pixel carries the marker
       flag
   * - other K codes
     - passed on as a byte with its K flag (byte value as the 8-bit code,
       such as 0x1C for K28.0), never descrambled

Descrambler
   Data bytes are scrambled by a 16-bit additive scrambler, polynomial
   ``x^16 + x^5 + x^4 + x^3 + 1``. The state ``s[15:0]`` is set to
   ``16'hFFFF`` by every K28.5. Every other symbol, data, K code or code error,
   advances it by eight steps. In each step the key bit is ``s[15]``, and the
   state becomes ``{s[14:0], s[15]^s[4]^s[3]^s[2]}``. The key bit of step
   ``i`` (0 to 7) is XORed into byte bit ``i`` of a data byte. The descrambler
   can be turned off (``CTRL.descramble``).

Pixels
   A pixel is 3, 4 or 5 consecutive data bytes of one lane (``CTRL.bpp``), the
   first received in bits ``[7:0]``. K28.5 and K28.3 restart the byte count.
   If one of them arrives inside a pixel, the partial pixel is still written,
   with its missing bytes 0 and their error flags set. A K28.5 between a
   K28.3 and the next data byte leaves the marker flag for that pixel. When
   a lane loses word lock, the pixel being filled and any pending marker
   flag are dropped.

Errors
   A 10-bit code outside the table is a code error: its byte is 0 with the
   error flag set, and the running disparity follows the code's own weight
   (6 or more ones positive, 4 or fewer negative, 5 unchanged). A valid code
   of the wrong disparity is a disparity error: its byte is decoded and its
   error flag set, and the running disparity takes the ending value of the
   column in which the code is valid. Each lane counts both kinds in
   16-bit counters that saturate at 65535.

SRAM word
   One word a pixel: ``[39:0]`` pixel (byte ``i`` in ``[8i+7:8i]``),
   ``[44:40]`` K flag of byte 0 to 4, ``[49:45]`` error flag of byte 0 to 4,
   ``[50]`` marker, ``[63:51]`` written as 0. Bytes above the pixel size are 0
   with clear flags.

Read during write
   Each lane's SRAM has a write port on that lane's ``qclk`` and a read port
   on ``cclk``, both on the falling edge. The 1.1 GHz grade reads on the
   rising edge of ``cclk`` instead, with the same cycle timing at every
   port. A read of a word that is being written at the same instant returns
   the old or the new word. The design never reads a word before its
   synchronized write pointer has passed it, and the pointer is loaded one
   ``qclk`` cycle after the word is presented, so this happens only after an
   overflow, which is flagged.

Throughput
   A lane at rate ``R`` gives at most ``R / (10 * bpp)`` pixels a second,
   less two symbols a block, and the output takes up to 2 pixels a ``cclk``
   cycle. The supported combinations keep the input at or below 1.9 pixels
   a cycle:
   ``N * R / (10 * bpp * 1.0 GHz) <= 1.9``. The block has 20 lanes
   (``LANES_PER_QUAD`` = 5), which allows 2.85 Gbps in 3-byte mode,
   3.8 Gbps in 4-byte mode and 4.0 Gbps in 5-byte mode. At 16 lanes the rule
   would allow 4.0 Gbps in 4- and 5-byte modes and 3.56 Gbps in 3-byte mode,
   and at 12 lanes 4.0 Gbps in every mode.

Transmitter rules that the receiver relies on
   After ``lockn_in`` falls, each lane sends K28.5, then K28.3, then at least
   48 pixels, and repeats this block; markers start on all lanes together.
   Lane skew at the pins is at most 8 pixel times. The descrambler and the
   byte count are restarted by the K28.5 of each block.

Training
--------

Training runs bit, word, then lane alignment, in the order of the reference
design "ISERDES training (bit, word and channel alignment)".

1. ``htpdn`` is driven low while the block is enabled (``CTRL.enable``) and
   ``crst_n`` and ``aresetn`` are released; otherwise it is high.
2. The transmitter sends D10.2 while the LOCKN line is high. Each lane's
   phase picker settles and the lane reports bit lock.
3. When every lane has bit lock, ``lockn`` is driven low. The transmitter
   then sends its alignment blocks (commas and markers). No lane can reach
   word lock before this, because D10.2 has no comma.
4. Each lane locks its symbol boundary after ``CTRL.commas`` consistent K28.5
   at one boundary.
5. When every lane has word lock and ``lockn_in`` is low, lane alignment
   starts: each lane's read pointer is loaded from its write pointer, and
   each lane drops words until a marker is at its head. A lane with a marker
   at its head stalls; when every lane holds a marker all lanes are released
   in the same cycle and the link is up.
6. ``lockn`` goes high again, for at least the hold time ``H`` that
   ``CTRL.lock_hold`` selects (256 ``cclk`` cycles at its reset value), when
   any lane loses bit lock or word lock, when a quad or ``crst_n`` is reset,
   or on ``CTRL.retrain``. Training then restarts at step 2. The hold time
   counts from the rising edge of ``lockn``, from the release of ``crst_n``,
   and from every fall of ``htpdn``, so that a transmitter that saw a
   hot-plug pulse has time to return to D10.2 before ``lockn`` can fall
   again. The count is 0 in the first cycle of the hold and advances once a
   cycle, so ``lockn`` can fall ``H`` ``cclk`` cycles after the event that
   started it, at the earliest. A write of ``CTRL.lock_hold`` during a count
   applies to that count from the first ``cclk`` cycle in which the link
   control sees it, and the count is not restarted. A count that has already
   reached the new hold time minus 1 ends at once, and any other runs on to
   it. A write while ``lockn`` is low applies from the next hold. Word lock
   counts as lost when a lane's word lock falls during steps 4 and 5, or
   when any lane lacks it during lane alignment or while the link is up. A
   lock loss is reported as lock lost in ``IRQ_STATUS``.

Special cases
   - ``lockn_in`` seen high while waiting for word lock, aligning or up
     sends training back to waiting for ``lockn_in`` to fall, with ``lockn``
     still low. This is not a lock loss.
   - ``CTRL.enable`` at 0 returns training to link state 0 from any state,
     with ``lockn`` and ``htpdn`` high and no lock-lost interrupt.
   - ``CTRL.retrain`` has no effect in link states 0 and 1.
   - Every entry to link state 5 (up) sets link up in ``IRQ_STATUS``.

Deskew rules
   A marker at a lane's head stops that lane's read pointer within 4 ``cclk``
   cycles of the read data holding it. A stall ends in an alignment error
   when any stalled lane holds more than 16 words behind its marker (the
   skew limit is 8 pixels and markers are at least 48 pixels apart, so a
   lane one marker early always trips it), or after 1024 ``cclk`` cycles.
   All lanes are then flushed, ``ALIGN_ERRORS`` counts, and alignment starts
   again. Once up, a marker must reach the head of every lane in the same
   group; otherwise that is an alignment error too, and alignment restarts.

Buffer overflow
   Writes never stall. When the synchronized occupancy of a lane passes 62
   words the lane is flagged in ``OVERFLOW``, the alignment is dropped and
   training restarts at step 5. An overflow does not count in
   ``ALIGN_ERRORS``.

Pixel output
------------

When the link is up, all lanes are read in lock step into a group of ``N``
pixels, pixel ``i`` from lane ``i``, and the group is sent two pixels a cycle:
pixels ``2j`` and ``2j+1`` in cycle ``j`` of the group, on ``pix_data[39:0]``
and ``pix_data[79:40]``. ``pix_valid`` is high for each pair and low
between groups and while ``crst_n`` is low, and ``pix_data`` and ``pix_ctrl``
are 0 whenever it is low. ``pix_valid`` is low at the latest from the second
``cclk`` edge after the one at which the link state leaves 5, and a group
being sent then is cut short. ``pix_ctrl[0]`` is high on the first
pair of a group whose pixels carry the marker flag; ``pix_ctrl[1]`` is high
when either pixel of the pair has a K flag or an error flag. The pixel
pipeline never stalls the block. The 1.1 GHz grade keeps every latency of
the 1.0 GHz part in cycles of the clocks concerned, the deskew rules' 4
``cclk`` cycles included.

Frame-memory pass-through
-------------------------

``fm_rdata_out`` is ``fm_rdata_in`` delayed by exactly two ``mclk`` cycles,
through one register stage at the north edge and one at the south edge.
While ``mrst_n`` is low the output is 0.

Registers
---------

32-bit registers in a 4 KB window. Address bits ``[1:0]`` are ignored.
Reads of unlisted addresses return 0 and writes to them are ignored, both
with an OKAY response. Byte strobes are honoured on writable fields.

The slave takes one write and one read at a time. ``axi_awready`` and
``axi_wready`` stay low from the acceptance of their channel until the write
response has been taken, and ``axi_arready`` stays low until the read data
has been taken. Counting the ``aclk`` edge at which a channel is accepted as
edge 0, a write takes effect and ``axi_bvalid`` rises at edge 1 after its
later channel, and ``axi_rvalid`` rises at edge 2 after the read address.
Each quad's snapshot is requested again 32 ``aclk`` cycles after the
previous one completed.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - ``[31:16]`` 0x5642, ``[15:8]`` lanes (``N``), ``[7:0]`` 0x01
   * - 0x004
     - ``CTRL``
     - RW
     - ``[0]`` enable (1), ``[1]`` retrain (write 1, reads 0),
       ``[3:2]`` bpp: 0 = 3 bytes, 1 = 4 bytes (reset), 2 = 5 bytes, 3 is
       taken as 5 bytes and reads back as 3,
       ``[4]`` descramble (1), ``[7:5]`` commas for word lock minus 1 (3),
       ``[11:8]`` phase picker threshold (8), ``[13:12]`` lock hold, the
       least time that ``lockn`` stays high: 0 = 256 ``cclk`` cycles
       (reset), 1 = 512, 2 = 1,024, 3 = 2,048. The lock hold came with the
       metal-only ECO of release 1.3 (release 1.2 reads 0) and is kept
       across a reset of one domain alone (see "Resets").
   * - 0x008
     - ``STATUS``
     - RO
     - ``[2:0]`` link state (0 down, 1 bit lock wait, 2 line wait, 3 word
       lock wait, 4 aligning, 5 up), ``[3]`` ``lockn_in`` (synchronized),
       ``[4]`` ``lockn`` driven, ``[5]`` ``htpdn`` driven
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - ``[0]`` overflow, ``[1]`` alignment error, ``[2]`` lock lost,
       ``[3]`` link up
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - same bits, reset 0; ``irq`` = OR of ``IRQ_STATUS & IRQ_ENABLE``
   * - 0x014
     - ``COUNTER_CLEAR``
     - WO
     - write 1 to ``[0]``: clears every lane's error counters and
       ``ALIGN_ERRORS``; reads 0
   * - 0x018
     - ``ALIGN_ERRORS``
     - RO
     - ``[15:0]`` alignment errors, saturating
   * - 0x01C
     - ``POLARITY``
     - RW
     - ``[N-1:0]`` invert lane ``i``'s samples (reset 0)
   * - 0x020
     - ``BIT_LOCK``
     - RO
     - ``[N-1:0]`` live bit lock of each lane (synchronized)
   * - 0x024
     - ``WORD_LOCK``
     - RO
     - ``[N-1:0]`` live word lock of each lane (synchronized)
   * - 0x028
     - ``OVERFLOW``
     - W1C
     - ``[N-1:0]`` sticky buffer overflow of each lane
   * - 0x02C
     - ``SNAPSHOT_AGE``
     - RO
     - ``[8q+7:8q]`` age of quad ``q``'s snapshot in units of 256
       ``aclk`` cycles (exact to one unit), saturating at 255, and 255
       after reset
   * - 0x100 + 16i
     - ``LANE_ERRORS[i]``
     - RO
     - ``[15:0]`` code errors, ``[31:16]`` disparity errors (snapshot)
   * - 0x104 + 16i
     - ``LANE_STATE[i]``
     - RO
     - ``[0]`` bit lock, ``[1]`` word lock, ``[3:2]`` phase, ``[7:4]``
       symbol boundary, ``[15:8]`` phase steps (wrapping) (snapshot)

``irq`` rises the cycle after a cause is set in ``IRQ_STATUS`` while enabled.

Where requests meet
   - A read whose address is accepted in the same ``aclk`` cycle as the
     later of a write's two channels, or after it, returns the written
     value.
   - An alignment error in the same cycle as a ``COUNTER_CLEAR`` write counts
     after the clear, so ``ALIGN_ERRORS`` reads 1.
   - A W1C write to ``IRQ_STATUS`` or ``OVERFLOW`` in the same cycle as a new
     event of the same bit: the bit stays set.
   - ``COUNTER_CLEAR`` and a snapshot in flight: the snapshot that completes
     first after the clear shows counts taken after it.
   - Writes are answered without waiting for any quad, whether its ``qclk``
     runs or not. Reads return the last snapshot with its age, without
     waiting.
   - The write address and write data channels are independent: either may
     come first; the write happens when both have arrived.

Configuration to the quads
   The quads' settings (bpp, descramble, commas, phase threshold, polarity,
   counter clear) are sent by a request and acknowledge handshake with held
   data. A quad asks for its whole configuration whenever it leaves reset
   (``cfg_want``); the register side sends it again after its own reset and
   after every change, and drops a transfer to a quad that is in reset. A
   quad applies a new configuration in the ``qclk`` cycle after it takes it,
   wherever its symbol stream stands, so a pixel that is being packed when
   ``bpp`` or ``descramble`` changes can be wrong. The lane error counters
   clear when the quad takes the clear; ``ALIGN_ERRORS`` clears at once.
   A lane whose polarity changes counts at most 2 errors for it, at most
   one of them a code error, and it counts them after a clear that the same
   word carries. With ``CTRL.commas`` at 0, a change whose mixed bits form
   a K28.5 at another boundary also takes the lane's word lock away, and
   the link trains again. The change then counts no error.

Resets
------

Each domain's reset is asynchronous and active low, synchronized inside its
domain. A reset that reaches another, running domain is synchronized there on
both edges. No port accepts a transfer while the logic behind it is in reset:
the AXI channels hold their ready and valid outputs low while ``aresetn`` is
low and until the second ``aclk`` edge after it rises, and ``pix_valid`` is
low while ``crst_n`` is low.

Each reset pin must stay low for at least 4 cycles of the slowest clock that
samples it: 8 ns for ``crst_n`` and ``aresetn`` (``aclk``), and 5 ns for
``mrst_n``. ``qrstN_n`` stays low until ``qclkN`` has run for 4 cycles, and
at least 16 ns. Resets may assert and release in any order.

``CTRL.lock_hold`` returns to 0 only when ``aresetn`` and ``crst_n`` are
asserted together, as at power-up. If both are low together for at least
8 ns it is cleared, and two pulses more than 8 ns apart leave it as it was.
A register reset alone raises ``htpdn``, and the hold that follows must
keep the length that the transmitter needs.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset alone
     - effect
   * - ``qrstN_n``
     - Quad N's lanes lose bit and word lock and their counters clear. The
       read side takes those lanes down at once (within 3 ``cclk`` cycles),
       ignores their pointers, and reloads each read pointer from the write
       pointer after the release, once the pointer is stable. ``lockn``
       goes high and the whole link retrains. While the pin is low,
       ``BIT_LOCK`` and ``WORD_LOCK`` read those lanes as unlocked, even if
       the quad's ``qclk`` is stopped and its own lock flags cannot clear,
       because the read side masks the lock bits of lanes that it holds
       down. A configuration transfer to the quad is dropped and the quad's
       configuration is sent again when it leaves reset. Other quads run on.
   * - ``crst_n``
     - Read slices, deskew, reassembly and link control reset: ``pix_valid``
       low, ``lockn`` high, all lanes unaligned. Quads keep running; registers
       keep their values. Training restarts when it is released.
       ``BIT_LOCK`` and ``WORD_LOCK`` read 0 while ``crst_n`` is low and for
       up to 5 ``cclk`` cycles after its release.
   * - ``aresetn``
     - Registers other than ``CTRL.lock_hold`` return to their reset values,
       interrupts clear and snapshots are discarded. ``irq`` falls at the
       first ``aclk`` edge after ``aresetn`` falls. The configuration is
       sent to every quad again after release, and its first word clears
       every lane's error counters. A lane whose ``POLARITY`` bit was set
       then reads at most 2 errors, at most one of them a code error, and
       every other lane reads 0 until new errors arrive. The cclk side sees
       the register values change in one cycle; the link keeps running if
       the reset values match what it uses.
   * - ``mrst_n``
     - The pass-through registers clear; nothing else is affected.

In test mode (``test_mode`` high) the reset synchronizers are bypassed, so each
reset pin reaches its domain's registers directly, and a capture cycle
(``scan_en`` low) with a reset pin low resets them. The registers' resets are
synchronous and act through their D side, so during scan shift (``scan_en``
high) a reset pin has no effect on the chains. The tester must still hold
every reset pin high while it shifts: the shift constraints hold the reset
pins at 1 by case analysis, so the reset nets are constant in that mode and
carry no hold repair. No mode times a capture cycle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - duty cycle at the pin
     - relation
   * - ``qclk0``..``qclk3``
     - 1.0 ns (down to 4.0 ns)
     - 45% to 55%
     - asynchronous to all, each other included
   * - ``cclk``
     - 1.0 ns
     - 45% to 55%
     - synchronous to ``aclk``
   * - ``aclk``
     - 2.0 ns
     - 
     - ``cclk`` / 2, edge-aligned
   * - ``mclk``
     - 1.25 ns
     - 
     - asynchronous
   * - ``tclk``
     - 10 ns
     - 
     - scan shift only

The half-cycle paths (sample capture and both SRAM ports) are timed with the
falling edge at both ends of the duty-cycle range. In the 1.1 GHz grade the
SRAM read port takes the rising edge and is not a half-cycle path.
