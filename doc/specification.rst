Rovereto-VBORX specification
============================

Rovereto-VBORX is the receive link layer of a V-by-One HS input for a 4K
120 Hz timing controller, built in ASAP7 for 1.0 GHz. Each lane arrives from
its analog front end (AFE) as 16 samples per ``qclk`` cycle, four per bit. On
the lane's own receive clock we pick the bits, find the 10-bit symbols, decode
8b/10b, descramble and pack the bytes into pixels, and write one pixel a word
into the lane's own two-clock SRAM. On ``cclk`` the lanes are deskewed on
markers and read in lock step, and two pixels a cycle leave at the east edge.
A 144-bit frame-memory read bus passes from the north edge to the south edge
through exactly two ``mclk`` registers.

The ports, registers and line coding as a user sees them are specified in
"Rovereto-VBORX interface". This document explains how the block works, and
derives its main sizes and margins. Figures marked "first synthesis" or
"first placement" come from the first runs of the flow, before any clock tree
was built. Top-level timing figures rest on the quad's timing abstract and
the SRAM's typical-only view, so they are estimates.

Levels and size
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - level
     - module
     - instances
     - contents
   * - partition
     - ``vborx_quad``
     - ``u_quad0`` to ``u_quad3``
     - the lane receivers of ``LANES_PER_QUAD`` lanes on the quad's ``qclk``,
       the SRAM write side of each lane, and the quad's end of the
       configuration and status handshakes
   * - top
     - ``vborx``
     - one
     - clock root muxes, reset synchronizers, one SRAM and one read slice per
       lane, deskew, reassembly, link control, registers, frame-memory
       pass-through

The quad's lane count ``LANES_PER_QUAD`` may be 3, 4 or 5. The rule was to set
it, at the first synthesis, to the value whose quad comes nearest 24,000 cells.
The first synthesis (SS corner, registers kept) gave:

.. list-table::
   :header-rows: 1

   * - lanes per quad
     - quad cells
     - quad flops
     - top's own cells (quad as a black box)
   * - 3
     - 5,896
     - 1,473
     - 10,610
   * - 4
     - 7,782
     - 1,955
     - about 13,500
   * - 5
     - 9,935
     - 2,437
     - 15,804

The planned 24,000 cells a quad was about three times too high, and the rule
picks ``LANES_PER_QUAD = 5``. The block therefore has 20 lanes and 20 SRAMs,
each quad takes 80 samples a cycle, and the whole block comes to about 55,500
cells at first synthesis (4 x 9,935 + 15,804). Port widths, the SRAM count
and arrangement, the reassembly group and the throughput rule all follow from
the parameter. The quad is hardened once and placed four times, so the value
is set once, in the RTL, and no instance overrides it. Lane ``L*q + k`` is
lane ``k`` of quad ``q`` (with ``L = 5``, lane 7 is lane 2 of quad 1).

Throughput
----------

A lane at rate ``R`` in ``b``-byte mode delivers at most ``R / (10 b)``
pixels a second, less two symbols a block, so ``N`` lanes give at most
``N R / (10 b f)`` pixels per ``cclk`` cycle at ``f`` = 1.0 GHz. The output
takes at most 2 pixels a cycle and never pushes back. We limit the input to
1.9 pixels a cycle and keep 5% so that the buffers drain after every
alignment and a lane that runs 1000 ppm fast never fills its buffer. At
20 lanes the rule gives:

.. list-table::
   :header-rows: 1

   * - bytes per pixel
     - highest lane rate
     - pixels per cycle at that rate
     - lowest lane rate for 4K 120 Hz at 48-pixel blocks
   * - 3
     - 2.85 Gbps
     - 1.90
     - 1.81 Gbps
   * - 4
     - 3.8 Gbps
     - 1.90
     - 2.41 Gbps
   * - 5
     - 4.0 Gbps
     - 1.60
     - 3.00 Gbps

4K at 120 Hz with standard blanking (4400 x 2250 x 120) needs 1.19 pixels a
cycle, so every byte mode carries it at 20 lanes. The lowest supported lane
rate is 1.0 Gbps (``qclk`` at 250 MHz), and the write pointer's timing and
the handshakes' wait times are worked out for it. The receive core's unit
bench delivered 1.905, 1.914 and 1.916 pixels a cycle at 12, 16 and 20 lanes
with 1.9 offered, and the top-level testbench's workload run measures 1.88 at
20 lanes.

Each lane buffer holds 64 words. Once the link is up a lane's occupancy is
its skew (at most 8 pixels) plus a few words of synchronizer latency. During
alignment a stalled lane is stopped at 17 words behind its marker at the
latest, and overflow is flagged above 62 words, so more than 40 words are
spare in either case.

Lane receiver
-------------

Everything in this section runs on the quad's ``qclk`` and is built once per
lane. The lane is a pipeline without stalls:

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - stage
     - qclk cycles
     - function
   * - sample capture, phase picker, gearbox, comma aligner
     - 8 to 9
     - from the cycle in which a symbol's last bit arrives to the aligned
       symbol
   * - decoder
     - 2
     - 8b/10b, running disparity, error flags
   * - descrambler
     - 1
     - additive descrambler on data bytes
   * - packer and write side
     - 1, then 1 more for the pointer
     - pixel word to the SRAM pins, Gray pointer one cycle later

Sample capture and bit order
   The 16 samples are captured on the falling edge of ``qclk``, retimed on
   the rising edge and inverted when the lane's ``POLARITY`` bit is set.
   These flops have no reset, because they refill every cycle and a reset
   mux would lie on the input path. Sample 0 is the oldest. Time then runs
   from bit 0 upward through the phase picker, the gearbox and the symbol, so
   bit 0 of every word is the earliest on the line. For example, K28.5 of
   negative disparity is ``001111 1010`` in line order (``abcdei fghj``). It
   arrives as ``a`` first and leaves the gearbox as the 10-bit value
   ``0101111100``, bit ``a`` in bit 0.

Phase picker
   Transition ``i`` is the XOR of samples ``i-1`` and ``i`` (sample -1 is
   the previous cycle's sample 15), and its position is ``i mod 4``. Each
   cycle counts the transitions at each position (0 to 4). With sampling
   phase ``p``, transitions at position ``p`` lie just before the sample and
   vote "later", those at ``p+1`` lie just after it and vote "earlier"
   (positions mod 4). A vote needs more transitions on one side than on the
   other, and positions ``p+2`` and ``p+3`` vote for nothing. The votes for
   all four phases are registered one cycle after the retime stage.

   The decision loop is a signed 5-bit integrator with limit
   ``M = max(T, 1) - 1`` for threshold ``T`` (``CTRL[11:8]``, 8 at reset, so
   ``M = 7``). A "later" vote with the integrator at ``M`` or above moves the
   phase one sample later and clears the integrator, otherwise it adds 1. An
   "earlier" vote mirrors this at ``-M``. The phase therefore moves after
   ``T`` net votes in one direction. The phase, the integrator and the step
   count are 0 after reset. The phase register steers the next cycle's
   selection, so the loop is a single-cycle path with no timing exception.
   It holds the vote select, the compare and the step, 8 cell levels and
   about 460 ps in a first estimate (SS, RVT, ideal clocks).

   Bits are selected with the new phase. The phase used for the previous
   word tells a wrap from a plain step:

   .. list-table::
      :header-rows: 1

      * - case
        - samples taken, oldest first
        - bits
      * - no wrap, phase ``p``
        - ``p``, ``p+4``, ``p+8``, ``p+12``
        - 4
      * - forward wrap, phase 3 to 0
        - 4, 8, 12
        - 3
      * - backward wrap, phase 0 to 3
        - previous cycle's 15, then 3, 7, 11, 15
        - 5

   On a forward wrap sample 0 lies in the bit that the previous cycle's
   sample 15 already took, and on a backward wrap the previous sample 15
   lies in a bit that phase 0 skipped.

Bit lock
   A free-running window of 256 cycles starts at reset release. Bit lock is
   set at the end of a window with no cycle that is the 16th or later of
   consecutive transition-free cycles, and in which the phase moved at most 6
   times. It drops in the cycle after the 16th consecutive transition-free
   cycle, or after the 7th step in one window. A step in the last cycle of a
   window counts only when it is the 7th. After a loss, bit lock stays clear
   until the end of the next whole window, at least 256 cycles. 8b/10b never
   runs more than 5 bits without a transition, so 16 empty cycles (64 bits)
   mean no signal. An offset of 1000 ppm moves the sampling point 4.1 samples
   in a window, which is at most 5 steps, and we allow one more for jitter.
   The front-end unit bench takes bit lock 256 to 512 cycles after transitions
   begin and relocks about 420 cycles after a loss.

Bit lock beyond 1000 ppm
   Bit lock is promised only for clock offsets up to 1000 ppm either way.
   Beyond that a lane may or may not report bit lock, and its bits may slip.
   Every step clears the integrator, so the picker moves at most one sample
   every ``M + 1`` cycles and cannot follow an offset above
   ``1/(16 (M + 1))`` (about 7800 ppm at reset). Well before that, the
   transitions can pass the sampling point before their votes on one side
   reach the limit, and their votes on the other side then undo them. The
   phase stands still, too few steps are counted to drop bit lock, and the
   lane reports bit lock while it drops or repeats one bit in every
   ``1/offset`` bits (one in 175 at 5700 ppm). The testbench's ``wraps`` run
   at seed 2 shows this on one lane of 20 at 5700 ppm.

   The following holds at every offset:

   - The rules above. A lane that reports bit lock has moved its phase at
     most 7 times in every window since it took it, and stays without bit
     lock for at least 256 cycles after a loss.
   - Word lock needs bit lock and is lost with it.
   - ``lockn`` falls only after a cycle in which ``BIT_LOCK`` shows every
     lane locked, and it is high again within 2 ``cclk`` cycles of
     ``BIT_LOCK`` showing a lane without bit lock. While any lane lacks bit
     lock the link therefore waits in bit lock wait with ``lockn`` high, and
     the transmitter sends D10.2, which has no comma. No lane can gain word
     lock, and lane alignment does not run.

   When every lane reports bit lock beyond 1000 ppm, training goes on, and
   nothing is promised about word lock, alignment or the pixels.

Gearbox
   A 14-bit register and a count. New bits are appended above the held
   ones, and the lowest ten leave as a symbol when ten or more are held (0.4
   symbols a cycle on average). A slip pulse drops the oldest bit, one bit a
   cycle, which moves the symbol boundary one bit later.

Comma aligner and word lock
   Each new symbol and the one before it form a 20-bit pair, and both forms
   of K28.5 are searched at offsets 0 to 9 of the older symbol. A comma at
   offset ``o`` slips the gearbox by ``o`` bits over ``o`` cycles. Search
   results count only from pairs cut after the last slipped bit, so up to
   about 6 symbols after a slipping comma are skipped. ``LANE_STATE``
   reports the total slip mod 10 since reset as the symbol boundary.

   Let ``N`` be ``CTRL.commas + 1`` (4 at reset). Word lock needs bit lock,
   and without it the counts are cleared and nothing slips. A comma at offset
   0 adds to a count, and the lane locks at a comma that finds ``N - 1``
   commas already counted. A comma at any other offset slips and sets the
   count to 1, because that comma will be aligned once the slip is done. A
   misaligned start therefore needs ``N`` commas in all (2 when ``N`` = 1).
   The first symbol passed on is always the locking K28.5.

   Word lock is lost after ``N`` consecutive commas at one other offset
   (the last of them slips at once and counts as 1 toward relocking), or
   after 4 consecutive invalid codes. A comma at offset 0 clears the first
   count and a valid code the second. The symbol at which word lock is lost
   (the 4th invalid code, or the older symbol of the pair that holds the
   ``N``-th comma elsewhere) is neither decoded nor counted. The validity
   check uses the exact table of the 464 valid codes without the running
   disparity, which the decoder checks.

Decoder
   Symbols are neither decoded nor counted before word lock, and the running
   disparity is held negative while unlocked. The first symbol after word
   lock (the locking comma, which may come in either form) takes its own
   column without a disparity error. After that each code is judged against
   the running disparity:

   .. list-table::
      :header-rows: 1
      :widths: 34 12 12 42

      * - code
        - byte
        - error flag
        - running disparity after it
      * - valid in the current column
        - decoded
        - clear
        - the code's ending value
      * - valid only in the other column (disparity error)
        - decoded
        - set
        - the ending value of the other column
      * - valid in neither (code error)
        - 0
        - set
        - positive with 6 or more ones, negative with 4 or fewer, unchanged
          with 5

   Each lane counts both kinds of error in saturating 16-bit counters,
   which the status snapshots carry to the registers.

Polarity change
   A new ``POLARITY`` bit applies to the samples retimed in the cycle after
   the quad takes its configuration word, wherever the symbol stream
   stands, so the lane's bits are inverted from one bit on. The symbol that
   holds that bit is part old and part new and can be a code error, a
   disparity error or a valid code. For example, a symbol ``1100110101``
   (line order) whose first two bits still arrive under the old setting
   reaches the decoder as ``0000110101``, a code error. The inverse of a
   valid code is a valid code of the other column, so after the mixed
   symbol the running disparity can disagree with the stream until the
   first code that only one column allows, which counts one disparity error
   and sets the disparity right. A change of a lane's polarity therefore
   adds at most 2 errors to its counters, at most one of them a code error.

   The mixed bits can also form a K28.5 at another boundary. With
   ``CTRL.commas`` above 0 that comma only starts a count of commas
   elsewhere, which the next aligned K28.5 clears, and the lane keeps word
   lock. With ``CTRL.commas`` at 0 the lane loses word lock at that comma
   and slips to its boundary, the link trains again, and the lane takes
   word lock at the right boundary as at a misaligned start (2 commas).
   The symbols that hold the mixed bits are then not decoded, so the
   change counts no error, and nothing is counted until the lane locks
   again.

   A word that changes the polarity and also clears the counters, as the
   first word after ``aresetn`` does, clears them one cycle after the take,
   and the first bit under the new polarity reaches them about 9 cycles
   later. At the clear the lane's pipeline between the retime stage and the
   counters holds three or four whole symbols of the old setting (9 to 10
   cycles of 4 bits) and the first bits of the mixed one. All of them are
   counted after the clear. The whole symbols give no error when the line
   has not changed for a while, so such a lane shows up to 2 errors after
   the clear, at most one of them a code error.

Descrambler
   Additive, polynomial ``x^16 + x^5 + x^4 + x^3 + 1``, 16-bit state set to
   all ones by every K28.5. Every other symbol advances it by eight steps,
   whatever it carries, and its key is XORed into data bytes only. K codes
   and code-error bytes pass unchanged. The bit-exact step is in
   "Rovereto-VBORX interface" ("Line coding").

Marker and packer
   The marker is K28.3. The packer fills a pixel of 3, 4 or 5 bytes
   (``CTRL.bpp``, where the value 3 is taken as 5 bytes) from data bytes and
   K codes other than K28.5 and K28.3, and writes it as one SRAM word in the
   cycle of its last byte. K28.5 and K28.3 restart the byte count, and a
   pixel they cut short is written at once with its missing bytes 0 and
   flagged as errors. K28.3 flags the next pixel as a marker. A K28.5
   between K28.3 and that pixel leaves the marker pending. When word lock is
   lost, the pixel being filled and any pending marker are dropped.

SRAM word
   One word a pixel: pixel bytes in ``[39:0]`` (byte ``i`` in
   ``[8i+7:8i]``), K flags in ``[44:40]``, error flags in ``[49:45]``, the
   marker in ``[50]``, and ``[63:51]`` always 0. For example a 4-byte pixel
   ``0x44332211`` with a disparity error in its third byte is written as
   ``0x0000_8000_4433_2211`` (error flag 2 is bit 47). Bits ``[50:0]`` are
   registered behind a clock gate that opens only for a word, and have no
   reset.

Write side
   The write side drives ``wr_en``, the 6-bit ``wr_addr`` and the 51 used
   bits of the word on ``wr_data`` from registers (the SRAM wrapper writes
   the top 13 bits as 0 with tie cells, since a constant leaving the quad
   would reach the SRAM pins with no timing arc), and keeps a 7-bit binary write pointer. Its Gray copy
   ``wr_gray`` is loaded one cycle after the word is presented, so the SRAM
   has taken the word on the falling edge in between before any reader can
   see the pointer. At 1.0 Gbps the write edge comes 2 ns after the word is
   presented and the pointer 4 ns after it, and the read side adds two
   synchronizer and two delay stages on top. Writes never stall. Counted
   from the aligned symbol, the word reaches the SRAM pins 4 cycles later and
   the pointer 5.

Lane buffers and read side
--------------------------

Lane buffer
   Each lane has one ``fakeregfile_64x64`` behind the wrapper
   ``vborx_lane_ram``, with its write port on the lane's ``qclk`` and its read
   port on ``cclk``. In the 1.0 GHz part both ports are clocked on the
   falling edge through an inverter inside the wrapper, so paths into and
   out of the macro are half-cycle paths (see "Half-cycle paths"). The
   1.1 GHz grade keeps the write port so and clocks the read port on the
   rising edge of ``cclk`` (see "Read data at 0.909 ns"). The kit's Verilog
   model has the wrong ports, so the project has its own model, written from
   the LEF's pins. A read of the word that is being written in the same
   instant returns either the old or the new word. The design never reads a
   word before its synchronized pointer has passed it, and the pointer
   trails the write by a full ``qclk`` cycle, so the case arises only after
   an overflow, which is flagged.

Read slice
   One slice per lane stands in front of its SRAM's pins. The Gray pointer
   goes through a 2-flop synchronizer and two more register stages, the
   second of which converts it to binary. The extra stages make sure that a
   quad reset, whose lane-down flag takes a 2-flop synchronizer, always
   arrives ahead of the cleared pointer. The pointer counts as stable when
   three consecutive synchronized samples are equal. Occupancy (write
   pointer less read pointer) and a not-empty flag are registered from the
   binary pointer.

   In the 1.0 GHz part the read address comes straight from the read
   pointer register. The SRAM samples it on the falling edge and the slice
   registers the word on the next rising edge. In the 1.1 GHz grade the
   SRAM reads on the rising edge instead, and takes the next values of the
   read pointer and read enable, that is, the D inputs of their registers.
   It then reads at the edge at which the pointer takes its value. In both,
   the head word in cycle ``t+1`` is the SRAM word at the read pointer of
   cycle ``t``. The slice keeps 42 bits of it: the pixel, the OR of its K
   and error flags, and the marker. The head is
   valid when the slice is loaded, the head word belongs to the current read
   pointer and the buffer is not empty.

   A slice is loaded once its pointer is stable, and unloaded whenever its
   lane is down (its quad in reset). While not aligning and not up (flush),
   a loaded slice copies the write pointer into the read pointer every
   cycle. While aligning it drops a non-marker head, at most one word every
   two cycles because a new head takes a cycle to appear, and stops at a
   marker in the same cycle that the marker shows at its valid head. While
   up it steps on every group read. Overflow pulses once each time the
   occupancy rises above 62 while aligning or up.

Deskew
   The deskew controller sees every lane through trees of two register
   stages (one register per quad, then one across the quads) over six flags:
   all loaded, all holding a marker, any holding, all heads valid, any too
   deep and any overflow. Every lane's flag reaches it with the same latency,
   and its mode goes back to every lane as one register, so all lanes see a
   decision in the same cycle.

   .. list-table::
      :header-rows: 1
      :widths: 14 86

      * - state
        - behaviour
      * - idle
        - Entered whenever the link control stops alignment or a slice is
          unloaded. Lanes follow their write pointers.
      * - flush
        - Exactly 4 cycles, so that cleared lane flags cross both tree
          stages. Lanes follow their write pointers.
      * - align
        - Lanes drop words up to a marker and hold there. When all hold, the
          state goes to up.
      * - up
        - Lanes step on group reads, and ``aligned`` is high.

   The release, cycle by cycle, counting from cycle ``m`` in which the last
   lane's marker is in its read data register. The SRAM read the marker in
   cycle ``m-1``, on its falling edge in the 1.0 GHz part and on the rising
   edge that starts it in the 1.1 GHz grade, so the table holds in both:

   .. list-table::
      :header-rows: 1
      :widths: 12 88

      * - cycle
        - event
      * - ``m``
        - the marker is at the lane's valid head, so its pointer stays on it
      * - ``m+1``
        - the lane's holding flag is set
      * - ``m+2``
        - the quad's register of the tree sees all its lanes holding
      * - ``m+3``
        - the second tree register sees all lanes holding, and the state
          machine decides on up
      * - ``m+4``
        - every lane and the reassembly see up, holding flags clear, and the
          reassembly decides a group read
      * - ``m+5``
        - the group read reaches every lane: all read pointers step off the
          marker together at the end of the cycle, and the marker words go
          into the group buffer
      * - ``m+7``
        - the first pixel pair of the marker group is at the pins

   Two time-outs end a stall in align, each with an alignment error
   (``ALIGN_ERRORS``), a flush and a new alignment:

   - A holding lane with 18 or more words in its buffer, that is, more than
     16 behind its marker. Lane skew is at most 8 pixels and markers are at
     least 48 pixels apart, so a lane that holds a marker one block early
     always trips this within about 17 pixel times.
   - Any lane holding for 1024 cycles. This covers stalls in which the words
     stop coming, such as a quad whose clock has stopped. At the lowest rate
     in 5-byte mode (0.02 pixels a cycle) a lane 8 pixels behind needs about
     400 cycles to reach its marker, so a healthy alignment is never cut
     short.

   Once up, the markers must reach every lane in the same group. A group
   whose lanes disagree is dropped, counts as an alignment error and
   restarts alignment. An overflow in align or up also restarts alignment,
   without counting as an alignment error.

Reassembly
   When the link is up, the reassembly decides a group read when every head
   is valid and one of its two group buffers is free, and at most once in 5
   cycles, because the moved pointers take that long to show at the tree
   output. The group read is broadcast to every lane, and the same cycle's
   head words go into the free buffer, pixel ``i`` from lane ``i``. The full
   buffer is sent two pixels a cycle, ``N/2`` cycles a group (10 at 20
   lanes), and groups follow back to back. Reads may come every 5 cycles,
   which is faster than the 10 cycles a group takes to leave, so the output
   is the bottleneck and never starves while the input stays under its
   limit. ``pix_ctrl[0]`` is the AND of the group's markers on its first
   pair, and ``pix_ctrl[1]`` the OR of the pair's K and error flags.

Training and link control
-------------------------

Training follows the order of the reference design "ISERDES training (bit,
word and channel alignment)": bit lock on every lane, then word lock, then
lane alignment. The link control runs on ``cclk``. It takes each lane's bit
and word lock and the LOCKN line (``lockn_in``) through synchronizers, drives
``lockn`` and ``htpdn``, and starts the deskew controller.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 66

   * - state
     - name
     - ``lockn``
     - leaves for
   * - 0
     - down
     - high
     - 1 when ``CTRL.enable`` is set
   * - 1
     - bit lock wait
     - high
     - 2 when every lane has bit lock and ``lockn`` has been high for the
       hold time
   * - 2
     - line wait
     - low
     - 3 when ``lockn_in`` is low
   * - 3
     - word lock wait
     - low
     - 4 when every lane has word lock
   * - 4
     - aligning
     - low
     - 5 when the deskew controller reports aligned
   * - 5
     - up
     - low
     - 4 when the alignment restarts

A normal start runs like this. ``htpdn`` goes low once the block is enabled
and both ``crst_n`` and ``aresetn`` are released. The transmitter sends D10.2
while the line is high, and each lane's phase picker settles and takes bit
lock. When every lane has bit lock, ``lockn`` goes low, before any lane has
word lock: D10.2 has no comma, so word lock can only come once the
transmitter answers the line with its alignment blocks. When ``lockn_in`` is
seen low the control waits for word lock on every lane, and then runs lane
alignment until the deskew controller reports the lanes aligned.

The hold time ``H`` of ``lockn`` is 256 ``cclk`` cycles shifted left by
``CTRL.lock_hold``: 256 (the reset value), 512, 1,024 or 2,048. The field
came with the metal-only ECO of release 1.3, because transmitters differ in
how long they take to return to D10.2 after LOCKN rises. Release 1.2 reads
it as 0 and always holds for 256 cycles. An 11-bit counter times the hold
that starts when ``lockn`` rises, the core leaves reset or ``htpdn`` falls.
The count is 0 in the first cycle of the hold, so ``lockn`` can fall ``H``
``cclk`` cycles after the event that started it, at the earliest. It counts
once a cycle and stops when it reaches ``H`` minus 1, and only then may
state 1 be left. The training model takes the hold to outlast the
transmitter's response, so the setting must cover the slowest transmitter
that the block is meant to meet.

The setting reaches the link control as an ordinary synchronous signal, like
``CTRL.enable``. A write during a count applies to that count from the first
cycle in which the link control sees the new value, and the count is not
restarted. If the count has already reached the new hold time minus 1, the
hold ends at once. Otherwise it runs on to it. For example, a write from 3
to 1 at count 700 ends the hold in that cycle, and a write from 0 to 2 at
count 100 makes that hold 1,024 cycles long. While ``lockn`` is low the
counter stays at 0, so a write then applies from the next hold.

Special cases:

- Lock loss sends the control back to state 1 and raises ``lockn``: loss of
  bit lock on any lane in states 2 to 5, loss of word lock (a falling word
  lock in states 3 to 5, or missing word lock in 4 or 5), a quad reset, or
  ``CTRL.retrain``. ``lockn`` then stays high for at least the hold time,
  counted from its rising edge, which covers the transmitter's reaction and
  every synchronizer in the loop. The count also runs after reset and
  restarts at every fall of ``htpdn``, so that a transmitter that saw a
  hot-plug pulse has returned to D10.2 before ``lockn`` can fall (the
  training model's counterexample ``hold_after_htpdn``). ``STATUS[3]``
  follows ``lockn_in`` through a two-stage synchronizer and shows a line
  level within a few cycles; the bench allows 256.
- ``lockn_in`` seen high in states 3 to 5 means another receiver released
  the line or the transmitter restarted. The control returns to state 2
  with ``lockn`` still low, and this is not a lock loss.
- ``CTRL.enable`` at 0 forces state 0 from any state without a lock-lost
  interrupt. ``CTRL.retrain`` in states 0 and 1 has no effect.
- A link-up interrupt is raised on every entry to state 5.
- Events for the registers (lock lost, link up, alignment error, overflow)
  are stretched to two ``cclk`` cycles, so the register block on ``aclk``
  samples each of them once.

Registers and quad handshakes
-----------------------------

The register block is a 32-bit AXI4-Lite slave on ``aclk`` with a 4 KB
window. It takes one write and one read at a time. Counting the ``aclk``
edge at which a channel is accepted as edge 0, a write takes effect at
edge 1 after its later channel, and read data is returned at edge 2 after
the read address. Status from ``cclk`` is read as ordinary synchronous
signals, since ``aclk`` is ``cclk`` divided by two and edge-aligned. No AXI
transfer ever waits on a quad, whose clock may have stopped.

The quads' settings travel by a four-phase handshake with held data, and
their status comes back by a second one. Every quad input goes through a
2-flop synchronizer, and no multi-bit value crosses unqualified. The quad's
side of both, with the configuration word and the status layout, is stated
in "Rovereto-VBORX interface" ("Quad handshakes").

Configuration
   The register side keeps one link per quad. It sends the configuration word
   after its own reset, whenever the quad asks for it (``cfg_want``) and
   whenever the word would change (a ``CTRL`` setting that the quads use, the
   quad's ``POLARITY`` bits, or a ``COUNTER_CLEAR`` write, which flips the
   word's clear toggle). To send, it waits until ``cfg_req`` and the
   synchronized ``cfg_ack`` are both low, loads ``cfg_data`` and raises
   ``cfg_req``. It lowers ``cfg_req`` when the synchronized ``cfg_ack`` is
   high, and the transfer is done when that is low again. Nothing is sent for
   32 ``aclk`` cycles after its own reset or after the quad's reset (seen
   through a synchronizer), so that any answer to a transfer cut short by a
   reset is over. While the quad is in reset, ``cfg_req`` is held low and
   nothing is sent. ``cfg_data`` has no reset, so a reset never changes data
   that a quad may be taking.

   These rules keep the two sides in step across one-sided resets. After a
   quad reset the quad has its defaults and asks, and gets the whole current
   word. After ``aresetn`` alone the registers are back at their defaults
   and the word is sent again, so the quads follow the registers. A write
   to a quad whose clock has stopped is answered at once, and the quad takes
   the word when its clock runs again.

   For example, a ``CTRL`` write that changes ``bpp`` takes effect in the
   registers one ``aclk`` cycle after both channels arrived, and ``cfg_req``
   rises one cycle later. Each quad sees it after its synchronizer, takes
   the word and applies it in its next cycle, about 8 ns after the write at
   the full lane rate. The quads apply it independently, wherever their
   symbol streams stand.

Snapshots
   The register side asks each quad for a snapshot 32 ``aclk`` cycles after
   the previous one completed. The quad loads every lane's status into a
   held register behind a clock gate, and acknowledges one cycle later. The
   register side copies the held word when the synchronized ``stat_ack`` is
   first high, and sets that quad's ``SNAPSHOT_AGE`` to 0. The age counts in
   units of 256 ``aclk`` cycles from a counter shared by all quads (so it is
   exact to one unit), saturates at 255 and is 255 after reset. A read
   returns the last snapshot and never waits.

   No snapshot is asked for while a counter clear is on its way to the quad,
   and a snapshot that was in flight across a ``COUNTER_CLEAR`` write is
   dropped. The first snapshot taken after a clear therefore shows only
   counts made after it.

Frame-memory pass-through
-------------------------

The 144-bit bus takes exactly two ``mclk`` registers, the first in a 1.08 um
band along the north edge and the second in one along the south edge. Each
long wire between them then has a whole ``mclk`` cycle (1.25 ns) for about
300 um. The output is ANDed with the synchronized reset, so it is 0 from the
moment ``mrst_n`` asserts.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - relation
     - enters
   * - ``qclk0`` .. ``qclk3``
     - 1.0 to 4.0 ns
     - each quad's receive PLL
     - asynchronous to all, each other included
     - west, level with its quad
   * - ``cclk``
     - 1.0 ns
     - system PLL
     - ``aclk`` is derived from it
     - east, mid height
   * - ``aclk``
     - 2.0 ns
     - ``cclk`` / 2, edge-aligned
     - synchronous to ``cclk``
     - south
   * - ``mclk``
     - 1.25 ns
     - frame-memory controller
     - asynchronous
     - north
   * - ``tclk``
     - 10 ns
     - scan shift
     - replaces every clock in test mode
     - west, mid height

Setup uncertainty is 3% of each period and hold uncertainty 10 ps. The
half-cycle paths of ``qclk`` and ``cclk`` get 50 ps more for the duty cycle.
A clock mux behind ``vborx_clock_mux`` at each of the seven functional roots
selects ``tclk`` when ``test_mode`` is high, so the quad's ``qclk`` pin
carries ``tclk`` in shift. The mux is built of kit cells so that case
analysis on ``test_mode`` cuts the unused input. The modes are ``func``
(``test_mode`` and ``scan_en`` at 0) and ``shift`` (both at 1).

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - scheme
   * - ``qclkN``
     - ``cclk``
     - Gray write pointers, lane lock bits
     - 2-flop synchronizers
   * - ``qclkN``
     - ``cclk``
     - SRAM words
     - memory, read only behind the synchronized pointer
   * - ``aclk``
     - ``qclkN``
     - configuration
     - held word qualified by a synchronized request
   * - ``qclkN``
     - ``aclk``
     - error counts and lane state
     - held snapshot qualified by a synchronized acknowledge
   * - ``aclk``
     - ``cclk`` and back
     - settings, status, events
     - synchronous, timed as ordinary paths
   * - pins
     - every domain that uses them
     - resets, ``lockn_in``
     - reset synchronizers and 2-flop synchronizers

Every asynchronous crossing is held to 1.0 ns by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, and nothing else is
excepted. ``aclk`` is a divide-by-2 generated clock of ``cclk`` in the
constraints, so the paths between them are timed for setup and hold like any
other.

Resets
------

Each domain has its own asynchronous active-low reset pin: ``qrst0_n`` to
``qrst3_n`` (the quad's ``qrst_n``), ``crst_n``, ``aresetn`` and ``mrst_n``.
Inside its own domain a reset asserts at once and is released on the second
clock edge by ``vborx_reset_sync``. Registers elsewhere use synchronous
reset, because the kit's scan flops have no asynchronous one. Where another
domain must know about a reset, it samples the pin through an ordinary
``vborx_sync``, so that both the assertion and the release are synchronized
there and no asynchronous clear ever reaches running logic of another clock.
In test mode the pins drive the resets directly, so the tester controls them.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset alone
     - what it does
   * - ``qrstN_n``
     - Quad N's lanes lose their locks, counters, phases and write pointers,
       and its settings return to their defaults. On ``cclk`` its lanes are
       down within 3 cycles of the pin: their slices unload and ignore the
       pointers, and the link control treats the quad's lanes as unlocked, so
       ``lockn`` rises and the whole link retrains. ``BIT_LOCK`` and
       ``WORD_LOCK`` show the lanes unlocked while the pin is low, even if
       the quad's ``qclk`` is stopped. On ``aclk`` the quad's
       handshakes stop and its snapshot ages. After the release the quad
       ignores requests for 16 ``qclk`` cycles and asks for its
       configuration, which comes after the register side's 32-cycle wait.
       Each slice reloads its read pointer after the release, once the
       pointer is stable, and the lanes align again in the next lane
       alignment. The other quads run on.
   * - ``crst_n``
     - The read slices, deskew, reassembly and link control reset. The pixel
       outputs go to 0 and ``lockn`` and ``htpdn`` high as the pin falls,
       without waiting for a clock. The quads keep writing into their
       buffers, and the registers keep their values but ignore events from
       ``cclk`` until their view of ``crst_n`` is high again. After the
       release the link control starts from state 0 and training begins
       again, with ``lockn`` held high for the hold time that
       ``CTRL.lock_hold`` still selects.
   * - ``aresetn``
     - The registers other than ``CTRL.lock_hold`` return to their reset
       values, pending interrupts and snapshots are cleared, and the AXI
       outputs go quiet as the pin falls. The link keeps running on the reset
       values, which the ``cclk`` side sees one cycle later, and ``htpdn`` is
       high while the register block is in reset. After the release the
       configuration is sent to every quad again. Its first word clears
       every lane's error counters and returns ``POLARITY`` to 0 at the same
       time, so a lane whose bit was set counts the polarity change after
       the clear (see "Polarity change").
   * - ``mrst_n``
     - The two pass-through stages clear and the output is 0 while the pin
       is low. Nothing else is affected.

No port accepts a transfer while the logic behind it is in reset. The AXI
ready and valid outputs are ANDed with the register block's synchronized
reset, so they are low from the moment ``aresetn`` falls until the second
``aclk`` edge after it rises. ``pix_valid`` and ``fm_rdata_out`` are ANDed
with their domains' resets in the same way, and ``lockn`` and ``htpdn`` are
ORed high. The AFE samples have no handshake, and a quad in reset simply
discards them. A configuration transfer to a quad in reset is withdrawn and
sent again when the quad asks. Each reset pin must stay low for at least 4
cycles of the slowest clock that samples it, because a plain synchronizer
can miss a shorter pulse (the figures are in "Rovereto-VBORX interface",
"Resets").

``CTRL.lock_hold`` is kept across ``aresetn`` alone and across ``crst_n``
alone, and returns to 0 only while both are asserted, as at power-up. A
register reset alone raises ``htpdn``, so the transmitter restarts and then
needs its full hold after ``htpdn`` falls. If the field were cleared, a
transmitter that needs 1,024 cycles would get 256 after every register reset
(design review finding E4). The field therefore clears only at an ``aclk``
edge at which both the register block's reset and its view of ``crst_n``
are low. That view is the ``vborx_sync`` that also gates the events from
``cclk``. Since release 1.3 it has no reset, so it follows ``crst_n`` while
the register block is in reset, and the events of the first two ``aclk``
cycles after a register reset are no longer dropped.

Floorplan
---------

The block is a tall rectangle, about 3:1, on the west side of the receiver
beside its AFEs.

.. code-block:: text

          north: frame-memory bus in, first mclk stage along the edge
    +-----+--------+-------------------------------+-------+
    |     | quad 0 | SRAMs of lanes 0 to 4         |       |
    |     +--------+ . . . . channel . . . . . . . |       |
    |  W  | quad 1 | SRAMs of lanes 5 to 9         |       |
    |     +--------+ . . . . channel . . . . . . . | spine |--> pixels
    |     | quad 2 | SRAMs of lanes 10 to 14       |       |    (east, mid
    |     +--------+ . . . . channel . . . . . . . |       |    height)
    |     | quad 3 | SRAMs of lanes 15 to 19       |       |
    +-----+--------+-------------------------------+-------+
          south: registers, link lines, scan, frame-memory bus out
    (W: west strip with the AFE input buffers and qclk root muxes)

A strip about 5 um wide (4.86 um of rows) along the west edge holds the top's
AFE input buffers and the four ``qclk`` root muxes, fenced, so that each
sample crosses straight into its quad. The quads stand in a column beside
it, ``u_quad0`` to the north, each with its samples on its west edge and its
write, lock and handshake pins on its east edge in lane order. Inside a quad
each lane is a horizontal band and data flows west to east. East of each
quad, in the same band, stand its lanes' SRAMs. The spine east of the SRAMs
holds deskew, reassembly and the output register beside the east pins, and
the register block and link control sit near the south edge.

Sizes
   Utilization is the area of a level's standard cells (logic, taps, clock
   tree, port and hold buffers, but not fillers or decaps) and, at the top,
   its SRAMs, over the core area less the quads. The targets hold for the
   final, routed layout, within a point: 58% in the quad and 52% at the top.
   Both levels are sized from their netlist's cell area, with every flop
   counted at its scan twin's size, plus an allowance for the growth to the
   final layout (port buffers, repair, scan enable tree, clock tree and hold
   buffers), at the target less the tap cells' share (0.9%). The allowances
   are the growth measured in the layout runs, not an estimate:

   .. list-table::
      :header-rows: 1
      :widths: 40 30 30

      * -
        - quad
        - top
      * - cells (um2), plus scan twins
        - 1,310.1 + 166.9
        - 2,700.3 + 402.8
      * - growth allowance (measured)
        - 6%
        - 37%
      * - SRAMs (um2, 20 of 8.36 x 28 um)
        -
        - 4,681.6
      * - core
        - 44.55 x 61.56 um
        - 98.98 x 297.00 um (3.00:1)
      * - die
        - 46.71 x 63.72 um (2,976 um2)
        - 101.14 x 299.16 um (30,258 um2)
      * - final utilization
        - 58.28% (quad 7)
        - 51.83% (top 42)

   The quad's area alone would make it square. Its height is set instead by
   the SRAMs that share its band: two rows of 28 um with a 2.16 um gap and
   2.7 um margins make 63.56 um, and the core is that less its 1.08 um
   margins, rounded up to whole row pairs (61.56 um). Its width follows from
   the area, and the die stays under the 3,000 um2 outline that 58% gives.
   The top's core area is the four quads (11,906 um2) plus its own cells with
   their allowance and the SRAMs at 52%, shaped 3:1. The quad column with its
   channels and 5.4 um end margins is 287 um tall and fits that height.

   The floorplan check holds a final layout within a point of its target. A
   placed layout is taken forward by the growth that the runs measured from
   its stage to the final layout (``FINAL_GROWTH``): 2.6% in the quad from
   global or detailed placement, and 3.2% at the top from detailed
   placement (quad 7 and top 28 measured them). Release 1.0's top was sized
   at 38% and ended at 52.72% with 3,091 hold buffers; with the repair
   padding only the ends under its margin, 37% gives 87 um2 back.

SRAM arrangement
   Every pin of the fakeregfile, read port included, is on its west edge on
   M4, and the macro blocks M1 to M4 only. The SRAMs therefore stand in
   back-to-back column pairs, the first column R0 with its pins to the west,
   the second MY with its pins to the east, and no pin edge faces a macro.
   At 5 lanes a band has three columns in two rows: lanes 0 to 2 of the quad
   in the north row, west to east, and lanes 3 and 4 below the first two.
   The third column starts a new pair (R0), and its back faces the spine.

   .. code-block:: text

        quad  |pc|  R0      MY  |pc pc|  R0      spine
              |  |< lane 0  lane 1 >|  |< lane 2
              |  |< lane 3  lane 4 >|  |
        (< and > mark the pin edges, pc a 3.24 um pin channel)

   The pin channel between the quad and the first column is 3.24 um, and the
   one between the pairs takes the pins of both columns and is twice as
   wide. Macro corners snap to a 2.16 um grid, where rows (0.27 um) and M4
   tracks (0.048 um) meet, so every macro pin lands on a track. Wires that
   cross a macro use M5 to M7.

Channels and pins
   The quads stand on an 8.64 um grid, where rows, M4 and M6 tracks meet, so
   that the top's M6 wires land on the quads' east pins (on the 2.16 um grid
   of the first floorplan, 622 of those pins had no access). The channels
   between quads are plain and 5.4 um wide, within the 12 um limit. M7 runs north to south, so top-level wires cross a quad
   only in that direction, and the channels carry the top's east-west
   wires: each quad's clock branch from the west strip to its SRAM write
   clocks, the quad resets, and at mid height the ``tclk`` trunk. The quad's
   east edge holds 687 pins at 5 lanes. Pins on one layer stay two tracks
   apart, so M4 alone would need 66 um against 61.56 um of edge, and the
   east pins alternate between M4 and M6. The top's west and east pins are
   on M4, its north and south pins on M5.

Routing layers
   Quads route M2 to M6 and the top M2 to M7, with clocks from M4 up. M8 and
   M9 carry power only.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - where
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - both levels
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - both levels
     - 0.12, in pairs
     - 2.7
     - reaches every rail within 1.35 um
   * - M6
     - both levels
     - 0.288, in pairs
     - 5.4
     - the quad's supply pins
   * - M7
     - top
     - 0.544
     - 10.8
     - crosses each quad's M6 pins, cut pitch 0.078 um
   * - M8, M9
     - top
     - 1.6
     - 16.2
     - spread the bump current (cut pitch 0.114 um between them), and M9
       holds the block's supply pins

The SRAMs' M4 supply bars join the M5 straps that cross them. The kit's via
rules need the wider cut pitches between the upper straps.

The static IR drop limit of 3% per rail (18.9 mV at 0.63 V) is shared between
the levels, because their drops add: 0.8% (5.0 mV) inside a quad, from its M6
pins to its cells, and 2.2% (13.9 mV) at the top, from the bump sites to every
pin of the top's cells, SRAMs and quads. The quad's current reaches an M6 pin
within 2.7 um everywhere, while the top carries the whole block's current from
bumps up to about 35 um away, so the top gets the larger share. The top is fed
only at bump sites on M9, each rail on a staggered 50 um array, and never at
every strap. Each SRAM is taken at 4 mW, an estimate, since the kit has no
power view of it. No IR analysis has been run yet.

Clock trees
-----------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - target
     - figure
   * - insertion inside a quad, from its ``qclk`` pin
     - 350 ps at most
   * - insertion of the sample capture flops, from the top's ``qclkN`` pin
     - 100 to 430 ps at every corner
   * - insertion from a block pin to any sink, SRAM write pins included
     - 600 ps at most
   * - skew within a domain
     - 80 ps at each level, 100 ps flat across the hierarchy
   * - common insertion below every root mux
     - about 350 ps (about 50 in the top, 300 in a quad)

``qclkN`` runs from its pin through the pin buffer and root mux in the west
strip to the quad's clock pin, and from the mux through a channel to its
lanes' SRAM write clocks. Because the SRAM ports take the falling edge, that
branch needs no delay matching beyond the skew target. ``cclk`` and ``aclk``
are built and balanced as one group. The ``mclk`` tree reaches both edges
with its two stages balanced.

Every functional tree is built to one common insertion below its root mux.
``tclk`` enters at mid height on the west edge, in the channel between quads
1 and 2, and reaches all seven root muxes through a trunk of repeaters. Each
leg of the trunk is padded with delay cells so that its arrival at its mux
plus the mean latency of the sinks below that mux is the same for every
root, with the target fixed from the legs as built, before any delay goes
in. The quads' legs therefore arrive earlier than the others: a ``qclk`` pin
stands beside its mux, while ``aclk`` and ``mclk`` come from pins up to 140
um from theirs, so more of a quad's insertion lies below its mux. Shift mode
is then one balanced tree, and the domains that scan shift joins arrive
together.

The SRAM clock pins are taken off before the tree is built, since the tree
builder would put them on a macro tree of their own, and are hung on the
register tree after it: each write clock on its quad's tree, each read clock
on its own inverter tapped three levels above the cclk leaves, so the read
port keeps its falling edge. The read data into the read slices is the
block's tightest setup path at SS: tops 18 to 24, tapped two levels up, left
3 to 8 ps, and tops 25 and 26, tapped three levels up, 21 and 4 ps, the
latter where the tap reached the tree's root buffer and its slow edge. The
read address and enable keep over 60 ps. The figures of the final layout are
in the integration notes, and the runs that decided these choices in runs/.

Sample capture window
   The samples change 30 to 380 ps after the rising edge of ``qclkN`` at the
   block's pin. The capture flops take them on the falling edge, whose
   insertion from the pin is ``I``. With a duty cycle of 45 to 55% that edge
   comes 450 to 550 ps after the rising edge, plus ``I``. In picoseconds,
   with ``d`` the data's delay from the pin to the flop (the top's input
   buffer, the strip and the quad's input buffer, about 50 ps in the first
   placement), a flop setup time of about 40 ps and hold time of about
   20 ps, and 5% OCV on the tree:

   - setup, earliest edge and latest data:
     ``380 + d + 40 + 30 <= 450 + 0.95 I``, so ``I >= 53``;
   - hold, latest edge and the next cycle's earliest data, taking ``d`` as
     0: ``550 + 1.05 I + 10 + 20 <= 1030``, so ``I <= 428``.

   We hold ``I`` between 100 and 430 ps at every corner, which keeps 45 ps
   of setup margin for a tree that comes out short. The inputs then need no
   hold buffers in spite of the tree behind them. Of the 430 ps, the top's
   pin buffer, root mux and branch may take up to 100 ps, which leaves the
   quad about 330 ps ("Port budgets of the quad").

Half-cycle paths
   Each SRAM port takes the falling edge of a clock whose registers work on
   the rising edge. The constraints model the 45 to 55% duty cycle of
   ``qclk`` and ``cclk`` as 50 ps of extra uncertainty on every
   rise-to-fall and fall-to-rise path (80 ps for setup, 60 ps for hold at
   1.0 GHz). At lower ``qclk`` rates both the half period and the duty-cycle
   error grow, and the margins grow faster. The SRAM's timing view is
   typical only (setup and hold 50 ps, clock to output 218 ps) and is
   derated by 10% either way, so its figures below are estimates.

   .. list-table::
      :header-rows: 1
      :widths: 22 24 30 24

      * - path
        - launch to capture
        - setup budget at SS (ps)
        - first placement, 4 lanes
      * - write port (``wr_en``, ``wr_addr``, ``wr_data``)
        - quad register, rising ``qclk``, to the SRAM's falling edge
        - 500 - 80 - 55 = 365 for clock to output, wire and clock skew
        - setup +101.6 ps, hold at FF +441 ps
      * - read address (``ren``, ``raddr``)
        - read slice, rising ``cclk``, to the SRAM's falling edge
        - 365, as for the write port
        - included in the figures above
      * - read data
        - SRAM's falling edge to the slice's rising edge
        - 500 - 80 - 240 - 25 = 155 for wire and clock skew
        - setup +31 ps, the worst ``cclk`` path

   Hold on every path into the SRAM is checked against the falling edge half
   a cycle before the launch, so it has about 500 - 60 - 55 ps plus the
   launch's clock to output, some 430 ps at FF, and needs no hold buffers
   at any corner. The first placement figures were taken with ideal clocks.

Scan
----

The block has 20 scan chains, each on one clock and within one level, so no
chain crosses a clock domain or a level and none needs a lockup latch:

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock in function
     - flops a chain (first placement, 5 lanes)
   * - 0 to 3 of quad ``q`` (top ``scan_in[4q+3:4q]``)
     - quad
     - the quad's ``qclkN``
     - 572 or 573, about 20 of them falling-edge
   * - 16, 17
     - top
     - ``cclk``
     - 1,933 and 1,934
   * - 18
     - top
     - ``aclk``
     - 1,427
   * - 19
     - top
     - ``mclk``
     - 288

In shift every root mux passes ``tclk``, so each chain shifts on ``tclk``
through its own domain's tree. The chains are stitched after placement by
location, in a serpentine through 5.4 um strips from north to south, so that
neighbours in a chain are neighbours on the die. The RTL ties ``scan_out``
to 0 until then. Falling-edge flops (the sample capture flops) lead their
chain. A falling-edge flop between rising-edge flops would copy its
neighbour's bit half a cycle later and could not be loaded on its own. No
chain ends on a flop within three gates of a port, a macro or another
clock's flop, so that the scan-out wire loads none of those paths. The flops
of the reset synchronizers have an asynchronous reset, are not scan flops
and stay out of the chains, and every clock gate is held open by
``test_mode``.

Spare cells
-----------

From release 1.2 both levels carry spare cells in their base layers, so that
a late change of function costs metal masks only. The quad is hardened once,
so its spares serve every copy. They are added by the flow's ``spares``
stage after scan stitching and before detailed placement
(``flow/spares.tcl``).

Each group holds the mix below, chosen for the changes that a block like
this takes late. Every cell is from the RVT library, whose delays the
design's logic mostly has.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - cell
     - count
     - use
   * - ``NAND2xp5``, ``NOR2xp33``
     - 2 each
     - a gate added to a next-state or enable cone
   * - ``INVx1``
     - 2
     - polarity of a select or enable
   * - ``AOI21xp5``, ``OAI21xp5``
     - 1 each
     - a compare or a set and clear term in two levels
   * - ``XOR2xp5``
     - 1
     - a counter bit
   * - ``AO22x1``, ``AOI22xp5``
     - 1 each
     - a 2:1 selection in a read or write path (the kit has no mux cell)
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a long wire, or a setup or hold fix after a metal change
   * - ``SDFHx1``
     - 1
     - a register bit, the same scan flop that the design's registers become
   * - ``TIELOx1``
     - 1
     - holds every spare input of the group low

Every spare input, the flop's clock, data and scan pins included, is on the
group's tie net, and every output is open, so no spare toggles. The gates
and the tie cell are dont_touch, so repair neither sizes nor removes them.
The flop is not, because a dont_touch flop stops the tree builder. Its clock
is tied and it lies on no clock net, so neither the scan stitch nor the tree
sees it. Spares are named ``spare_NN_KIND`` (``spare_NN_tie`` and its net
``spare_NN_low`` for the tie), but the project's checks tell an unused spare
by its connections: every input on a tie net and no load. A spare that a
change puts to use is therefore checked like any other cell.

Groups stand on a grid, finer over the logic that late changes touch most:
the box holding the middle 90% of the register block's and link control's
flops at the top (``u_regs``, ``u_link_ctrl``), and of the configuration and
status logic in the quad (``u_config``, ``u_status``). The rest of the core
has a coarser grid. A grid point that falls on a macro, within 3 um of one
(the SRAM halos and pin channels), in a fence or in a channel between quads
moves to the nearest free place within half a pitch, or is dropped.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - quad
     - top
   * - pitch over the control logic, elsewhere
     - 12 um, 22 um
     - 9 um, 20 um
   * - groups (over the control logic)
     - 10 (8)
     - 32 (19)
   * - cells, area
     - 150, 14.0 um2
     - 480, 44.8 um2
   * - share of the other standard cells' area
     - 0.90%
     - 1.08%
   * - farthest control flop from a group
     - 15.5 um
     - 26.9 um (``u_regs.ar_word[4]``)

The figures are from the ``spares`` stage of release 1.2's layouts (quad 8,
top 43), at global placement. Spares count as cells in the utilization.

A change can see its timing in advance from the farthest distance. At the
top, 26.9 um of wire is about 4.7 fF (0.173 fF/um) and 0.9 kOhm (32 Ohm/um),
about 2 ps of wire delay at SS. The driver's share is larger: a ``NAND2xp5``
that drives it is about 45 ps slower at SS than into one gate, a ``BUFx2``
about 13 ps and a ``BUFx4`` about 5 ps. A patch that must cross that far
puts the group's ``BUFx4`` at the end that drives.

The project's own checks leave unused spares out where a working cell would
fail them. The scan shift check leaves unused spare flops out of the flops
that the chains must hold, and the floorplan check out of its rule that every
scan flop is on a chain; chain balance is judged on the traced chains. The
clock check does not count them as clock sinks, and the hold report leaves
them out of its rule that every register has a clock. They count as cells in
the utilization and the cell shares, never as hold buffers, and flat timing
and the clock check list their open outputs as a kind of their own among
drivers without parasitics. Each of these checks fails on a damaged layout in
which a working flop has lost its clock.

Speed grade at 1.1 GHz
----------------------

The 1.1 GHz grade is the same block with ``qclk`` and ``cclk`` at 0.909 ns,
so that each lane can run at up to 4.4 Gbps. Its RTL is release 1.3's with
one more patch (``g11/rtl.patch``), which moves the SRAM read port to the
rising edge of ``cclk``. ``make g11-source`` applies it to a copy and writes
the grade's design files. The grade has its own constraint files for both
levels and modes, and its own sign-off configurations (``vborx_quad_g11``
and ``vborx_g11``) with the locked limits unchanged. A period there is the
longest allowed and an uncertainty the least, so those limits hold the grade
too. Every target that this section does not name is the 1.0 GHz part's.

.. list-table::
   :header-rows: 1
   :widths: 22 26 32 20

   * - clock
     - 1.0 GHz part
     - 1.1 GHz grade
     - setup uncertainty
   * - ``qclk0`` .. ``qclk3``
     - 1.0 ns (4.0 Gbps) and slower
     - 0.909 ns (4.4 Gbps) and slower, the 1.0 GHz part's rates included
     - 30 ps
   * - ``cclk``
     - 1.0 ns
     - 0.909 ns
     - 30 ps
   * - ``aclk``
     - 2.0 ns, ``cclk`` / 2
     - 1.818 ns, ``cclk`` / 2, edge-aligned
     - 60 ps
   * - ``mclk``
     - 1.25 ns
     - 1.25 ns
     - 37.5 ps
   * - ``tclk``
     - 10 ns
     - 10 ns
     - 300 ps

Setup uncertainty is 3% of the period but never less than the 1.0 GHz part's
figure, so the grade keeps every uncertainty of the part. Hold uncertainty
stays 10 ps, and the port budgets keep their values in ns. The periods,
uncertainties and bounds of both grades stand in one grade table
(``constraints/grades.tcl``), which the constraints of both read, so the
1.0 GHz part's constraints give exactly the values that they gave before.

Lane rates and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's lanes run from 1.0 to 4.4 Gbps (``qclk`` from 250 MHz to
1.1 GHz). Every rate of the 1.0 GHz part stays supported, and its cycle
counts and wait times, worked out at 1.0 Gbps, hold unchanged. The rule of
"Throughput" is the same with ``f`` = 1.1 GHz: the highest lane rate at
20 lanes becomes 3.14, 4.18 and 4.4 Gbps in 3-, 4- and 5-byte mode, and the
pixels per cycle at those rates stay 1.90, 1.90 and 1.60. The bench takes
its ceiling from ``cclk`` in the same way: 4.0 Gbps at 1.0 ns and 4.4 Gbps
at 0.909 ns, so its run ``bpp5`` clocks ``qclk`` at 909 and 910 ps there.

Half-cycle paths at 0.909 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A duty cycle of 45 to 55% moves the falling edge by 45.5 ps either way at
0.909 ns. The constraints keep the one duty-cycle term of the 1.0 GHz part,
50 ps on every rise-to-fall and fall-to-rise path (80 ps for setup, 60 ps
for hold), and every half-cycle figure below uses that term. The half
period is 454.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - path
     - setup budget at SS, 1.0 GHz (ps)
     - setup budget at SS, 1.1 GHz (ps)
   * - write port, quad register to the SRAM's falling edge
     - 500 - 80 - 55 = 365
     - 454.5 - 80 - 55 = 319.5
   * - sample capture, pin to the falling-edge flops
     - the window below
     - the window below

The read port is no longer a half-cycle path in the grade. Its address,
enable and data are covered in "Read data at 0.909 ns" below.

Sample capture window at 0.909 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We work the window of "Sample capture window" again on the constraints'
terms: the falling edge at half the period, 80 ps of setup and 60 ps of hold
uncertainty, ``d`` about 50 ps, a setup time of about 40 ps and a hold time
of about 20 ps, and 5% OCV on the tree:

- setup, latest data: ``380 + 50 + 40 + 80 <= 454.5 + 0.95 I``, so
  ``I >= 100.5``;
- hold, the next cycle's earliest data: ``454.5 + 1.05 I + 60 + 20 <= 909 +
  30``, so ``I <= 385.2``.

At 1.0 ns the same terms give 53 to 428 ps, so the grade moves the ceiling
by 43 ps and leaves the floor where it was. The ceiling is the grade's
binding limit. ``I`` is largest at SS, where the flat insertion from the
top's ``qclk`` pins reached about 338 ps on release 1.2's layout, and the
floor only matters at FF, where ``I`` is smallest and still well above
100 ps. On the grade's first full pass the flat insertion was 323 to 376 ps
at SS, 9 ps under the ceiling, 224 to 262 ps at TT and 171 to 200 ps at FF
(runs/g11_closure.rst). The grade's tree must hold ``I`` between 100 and
385 ps at every corner, and a deeper tree in the quads or at the top eats
into the ceiling first. ``make g11-checks`` judges the window flat at every
corner.

Crossings
~~~~~~~~~

Each asynchronous crossing is bounded by the shorter period of the two
clocks that it joins, and each asynchronous pin by the grade's shortest
period. At 0.909 ns a Gray pointer steps every 909 ps, so a bound of
1000 ps could let two of its steps be in flight, and the read side could
take a code that was never written.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - crossing
     - 1.0 GHz part (ps)
     - 1.1 GHz grade (ps)
   * - ``qclkN`` to ``cclk`` and ``aclk``, ``aclk`` to ``qclkN``
     - 1000
     - 909
   * - resets, ``lockn_in``, ``lockn``, ``htpdn`` and the scan ports
     - 1000
     - 909
   * - into a quad, its share from pin to first register
     - 300
     - 300
   * - the quad's scan ports, in function
     - 1000, the top's whole bound
     - 300, the quad's share, as for its other inputs

Both grade configurations hold sign-off's figure ``max_delays_ns`` to at
most 0.909 ns. The figure is not the longest bound alone: on the 1.0 GHz
quad, with bounds of 1000 and 300 ps, it reads 1.3 ns, and with the scan
ports at 909 ps the grade's quad read 1.209 ns in an early run. The grade's
quad therefore bounds its scan ports by the same 300 ps share as its
asynchronous inputs, and its early run reads 0.3 ns (``signoff run
--early`` on the grade's placed quad); the top reads 0.909 ns.

Port budgets of the quad
~~~~~~~~~~~~~~~~~~~~~~~~

The quad's budgets are derived again in "Port budgets of the quad" (section
"The 1.1 GHz grade"). The top's window, strip, SRAM setup and skew target do
not depend on the period, and the outline is kept, so the top keeps its
shares and the budgets keep their values. The quad's own margins shrink:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - quad ports
     - quad's share at 1.0 GHz (ps)
     - quad's share at 1.1 GHz (ps)
   * - SRAM write outputs, from the mean clock arrival
     - 220
     - 174.5
   * - crossing outputs, from the mean clock arrival
     - 320
     - 229
   * - asynchronous inputs, pin to first register
     - 300
     - 300
   * - sample capture insertion from the quad's pin
     - about 50 to 330
     - about 95 to 290

Scan trunk
~~~~~~~~~~

The trunk's ``aclk`` leg aims 40 ps earlier in the 1.0 GHz part, from the
excess that top 40's routed ``aclk`` tree showed over the tree stage's
estimate (see "Clock trees"). The grade's trees are built anew, so their
excess is their own. The grade's leg is aimed from the excess that ``make
top-clock-excess`` measures on the grade's routed top, which follows in the
next release. Until then the adjustment of the grade rests on no
measurement of its own.

Area
~~~~

The grade's quad synthesis is bounded by the area of release 1.2's quad
netlist, and closes first by threshold-voltage swaps and skew, which keep
the footprint. Only if the utilization band still breaks may the quad's
outline grow, up to the locked 3,000 um2 (47.08 um wide). The top's outline
and pins are kept in every case, so the quad's outline is the one thing
that may give way, and the README says so when it does.

Read data at 0.909 ns
~~~~~~~~~~~~~~~~~~~~~

In the 1.0 GHz part the SRAM's read port takes the falling edge of ``cclk``
and the read slice registers the word on the next rising edge, so the read
data has half a period. At 0.909 ns, with the constraints' 30 ps of setup
uncertainty and their 50 ps duty-cycle term, and the SRAM's clock to output
of 218 ps with its 10% derate, that leaves:

.. list-table:: read data as a half-cycle path, setup at SS (ps)
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - 1.0 ns
     - 0.909 ns
   * - half period
     - 500
     - 454.5
   * - setup uncertainty with the duty-cycle term
     - 80
     - 80
   * - SRAM clock to output
     - 240
     - 240
   * - setup time of the word register
     - 25
     - 25
   * - left for wire and clock skew
     - 155
     - 109.5

The sign-off runs of releases 1.0, 1.1 and 1.2 left +4.1, +17.7 and +42.5 ps
on this path, so their wire and skew took 113 to 151 ps. The same layouts at
0.909 ns would miss by 3 to 41 ps.

An earlier read clock is no remedy. The read clocks already hang on taps
above the ``cclk`` leaves, and the read address and enable run from the
slice's rising edge to the same falling edge that the read data starts
from. Every picosecond that a tap gains for the read data is lost on the
address, which kept over 60 ps at 1.0 GHz and keeps about 14.5 ps at
0.909 ns. Both halves of the period are then spent, and a tap on the tree's
root buffer also lost 16 ps to its slow edge.

The grade therefore moves the read port to the rising edge
(``g11/rtl.patch``). ``vborx_lane_ram`` no longer inverts ``rclk``, and
``vborx_read_slice``
drives ``raddr`` and ``ren`` from the D inputs of its ``read_pointer`` and
read enable registers, reset term included. The SRAM reads at the edge at
which those registers take their new values, so the head word in cycle
``t+1`` is still the word at the read pointer of cycle ``t``. Every port
keeps its cycle timing and no latency changes. The write port keeps the
falling edge of ``qclk``, since its budget is set by the quad's registers
and derived under "Half-cycle paths at 0.909 ns".

We also looked at a rising-edge read straight from the pointer register.
That adds a stage, so the head would trail the pointer by two cycles, an
aligning lane could drop a word only every three cycles, and the marker
release and the pixel output would each take a cycle longer. The next-state
logic in front of the pointer is a few gates deep (the stable compare, the
load and drop terms, an incrementer and a mux), so taking the address from
it costs far less.

.. list-table:: read port paths in the 1.1 GHz grade, setup at SS (ps)
   :header-rows: 1
   :widths: 22 36 42

   * - path
     - launch to capture
     - budget
   * - read data
     - SRAM's rising edge to the slice's next rising edge
     - 909 - 30 - 240 - 25 = 614 for wire and clock skew
   * - read address and enable
     - slice registers' rising edge, through the pointer's next-state logic,
       to the SRAM's next rising edge
     - 909 - 30 - 55 = 824 for clock to output, logic, wire and clock skew

The address and enable pins now have a hold check on the same edge. The
SRAM's 50 ps hold time with its derate and the 10 ps hold uncertainty make
65 ps, plus however much later the SRAM's clock arrives than the launching
registers' clock. The shortest paths (a pointer bit through its mux, and the
reset term of ``ren``) are a flop and one or two gates long, so we expect
the top's hold repair to buffer these pins wherever the SRAM's clock is not
early. There
are 140 of them, 6 address pins and the enable on each of the 20 SRAMs. A
read clock tapped above the leaves, as in the 1.0 GHz layouts, arrives
early, which helps both the read data's setup and the address pins' hold,
and takes its time from the address path's full cycle. The read data's own
hold on the same edge has the SRAM's clock to output, about 196 ps at its
fast derate.

The release table under "Deskew" holds in both grades. The marker's word is
read in cycle ``m-1``, at its falling edge in the 1.0 GHz part and at the
rising edge that starts it in the grade, and from cycle ``m`` the lane's
pointer stays on the marker. That is well within the 4 cycles of the
interface's deskew rules. The read comes half a ``cclk`` cycle earlier
against the writes. The first read whose word can stand at a valid head
still comes at least three ``cclk`` cycles and half a ``qclk`` cycle after
the SRAM took the word (three and a half ``cclk`` cycles in the 1.0 GHz
part), because the Gray pointer is loaded half a ``qclk`` cycle after the
write and then passes the synchronizer and both delay stages, so no word is
read before it is written.

.. list-table:: checks of the change
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - bench of release 1.3, all 12 runs at ``+period_ns=1.0`` and
       ``0.909``, seeds 1 to 4 (every ``qclk`` at 1000 or 1001 ps)
     - 96 of 96 pass, and every log matches release 1.3's RTL line for line
   * - the same 96 runs on the bench whose lane rate follows ``cclk``
       (``qclk`` at 909 and 910 ps in run ``bpp5`` at 0.909 ns)
     - 96 of 96 pass, and every log matches release 1.3's RTL on that bench
       line for line
   * - ``make model``
     - passes, deskew model 494,408 states as before, and all 7 variants
       fail as they must
   * - ``make g11-prove``, the grade's slice with one register behind
       ``ren`` and ``raddr`` against release 1.3's slice, from a 3-cycle
       reset
     - equivalent
   * - the same proof on a slice whose read port is fed from the registers'
       outputs
     - not equivalent, at ``raddr``, as it must be
   * - ``make g11-prove-unit``, one slice with its lane buffer and the
       SRAM's model against release 1.3's, write port on the same clock
     - undecided, so not a pass (see below)

The slice proof shows that the grade's slice presents at its read port one
cycle ahead exactly what release 1.3's presents, and that every other
output is the same cycle for cycle. It leaves out the SRAM itself. Release
1.3 samples the address of cycle ``t`` on the falling edge in cycle ``t``,
and the grade samples the same address on the rising edge that starts it.
That step rests on the SRAM's model and on the reasoning above about
writes, and is not proved. The unit proof, which would cover it, found no
relation between the model's falling-edge and rising-edge read registers
and ended undecided (exit 2) after 366 s on one thread. Three runs by
hand, two of them with other settings for the unreset registers, ended the
same way. The other 28 files in
``rtl/`` are byte-identical to release 1.3's, since the patch touches only
``vborx_lane_ram`` and ``vborx_read_slice``. The whole top was not compared
with release 1.3's, because with the SRAMs as boxes it must differ at their
160 read clock, address and enable pins. The bench runs are RTL
simulations, in which the SRAM's model and the slice's registers take the
same edge with no delay. A netlist simulation with zero-delay cells can
race there, and none was run.
