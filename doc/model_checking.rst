Model checking
==============

Two parts of the block follow a protocol whose ordering rules are easy to get
wrong: the training handshake with the transmitter, and the deskew pipeline
that reads the lanes' buffers. Each has a small Murphi model in
``model/murphi``, checked exhaustively by rumur at the smallest size at which
its requests collide. The models were written from the interface
specification ("Training", "Deskew rules", "Buffer overflow") and from design
review findings R5 and R7. The deskew model follows the read slice, deskew
and reassembly pipeline of the RTL register by register, so that its timing
choices are the ones checked.

``make model`` runs ``make -C model/murphi`` outside CI. It translates each
model with rumur, compiles the C with ``gcc -O2 -mcx16`` and runs it on 4
threads. Each run is cut off after 300 s, and a run that is cut off, crashes
or prints no result fails. The same target then runs a set of variants, each
of which changes one constant line of a model and must fail with a named
message. They show that each check can fail, and their traces are the
counterexamples listed below. Variants run on one thread, so their traces are
shortest ones. Logs and traces are written to ``build/model/murphi``.

Training handshake
------------------

The model has three kinds of process: the transmitter, one lane receiver per
lane in the quads, and the link control on ``cclk``. Every line and lock bit
travels as an ordered sequence of edges, so each process sees the other's
changes late but in order. A process that takes an edge that its state does
not expect stops the check with an error.

.. list-table::
   :header-rows: 1

   * - channel
     - from, to
     - carries
   * - HTPDN
     - link control, transmitter
     - the ``htpdn`` level
   * - LOCKN
     - link control, transmitter
     - the ``lockn`` level
   * - ``lockn_in``
     - link control, itself
     - the line read back through its synchronizer
   * - lane pattern
     - transmitter, each lane
     - nothing (transmitter off), D10.2, or alignment blocks
   * - lane lock
     - each lane, link control
     - bit lock gained, word lock gained, word lock lost, both lost

The transmitter is off while it sees HTPDN high, sends D10.2 while it sees
LOCKN high and sends alignment blocks (K28.5, K28.3, pixels) while it sees
LOCKN low. A lane gains bit lock on any signal and word lock only on
alignment blocks, because D10.2 has no comma. A lane without signal loses
its locks. A lane that receives D10.2 may keep or lose word lock, since
D10.2 decodes at the locked boundary. The link control steps through the
``STATUS`` link states: down, bit lock wait (which includes the minimum high
time of ``lockn``), line wait, word lock wait, aligning and up. Lane
alignment is the deskew model's job; here it completes once every lane
receives alignment blocks.

Faults may happen at any time until a rule stops them for good: loss of bit
lock or word lock on any lane (a quad reset looks the same to the link
control), ``CTRL.retrain`` or a core reset, and ``CTRL.enable`` cleared.
``CTRL.enable`` may be set again at any time.

The minimum high time of ``lockn`` is not counted in cycles. The model takes
the hold (256 cycles, or from release 1.3 the 256 to 2,048 that
``CTRL.lock_hold`` selects) to outlast every latency in the loop: the hold
ends only when
the transmitter has seen the last LOCKN and HTPDN edges, every lane carries
the transmitter's current pattern, and the lock and ``lockn_in``
synchronizers have caught up.

Checked properties:

- The transmitter sends alignment blocks only while ``lockn`` is driven low,
  or while its rising edge is still on the way to the transmitter.
- The link is up only while every lane holds bit and word lock, or while the
  loss of a lock is on the way to the link control.
- The link is up only while the transmitter sends alignment blocks.
- In word lock wait, aligning and up, ``lockn_in`` is seen low.
- No unexpected edge: no word lock while ``lockn`` is high after the hold
  time, no lock gained while aligning or up, no ``lockn_in`` edge while the
  line is low and seen low, and no edge that repeats a level.
- Once faults stop, the link can always come up again (a rumur liveness
  property: from every reachable state a state with the link up and no more
  faults is reachable).

Deskew pipeline
---------------

The model steps one ``cclk`` cycle per rule and holds these registers, each
updated as in the RTL:

.. list-table::
   :header-rows: 1

   * - where
     - registers
   * - each lane's write side
     - SRAM contents, the synchronized write pointer, one written word not
       yet synchronized
   * - each read slice
     - read pointer (also the SRAM read address), read enable,
       ``read_current``, the read data register (tag and marker flag),
       ``nonempty`` and occupancy, ``holding``, ``too_deep``, overflow level
       and pulse
   * - deskew
     - two tree stages each for all holding, any holding, all heads valid,
       any too deep and any overflow; the state (flush, align, up),
       ``mode_align``, ``mode_up`` and the flush count
   * - reassembly
     - ``group_read``, the read gap count and ``marker_mismatch``

The SRAM is read on the falling edge, so the read data register holds at
edge ``n+1`` the word whose address was launched at edge ``n``. The 1.1 GHz
grade reads at edge ``n`` itself, on the rising edge and from the read
pointer's next value, and its read data register takes the same word at the
same edge. The model's cycle table is therefore the same, and the model
serves both grades. A lane's head is valid when the read data register
holds the word at the read pointer and that word was synchronized. While
aligning, a lane drops its head word unless it is a marker, and a marker at
the head stops the pointer in the same cycle. The lane then sets
``holding``. When the AND of every lane's ``holding`` reaches the deskew
state machine through both tree stages, the machine goes up and every lane
sees ``mode_up`` in the same cycle. Once up, a group read is decided when
the AND of every lane's head valid flag arrives and no read was decided in
the last ``READ_GAP`` cycles. ``group_read`` is a single register seen by
every lane, and the group is taken from the lanes' read data registers in
that cycle. A restart (a lane too deep, the stall
time limit, an overflow or a marker mismatch) flushes for ``FLUSH_LAST + 1``
cycles, in which every read pointer follows its write pointer.

A write is visible to the read side only after a synchronizer step, which
the model takes in any later cycle, and a lane writes its next word only
after the last one was synchronized. Each word carries a tag, its number in
the transmitter's stream, which the design never reads. A marker is every
``BLOCK``-th word. Lanes stay within the skew of each other. Faults are a
marker written without its flag, a write beyond the rate limit (see below),
and the stall time limit, which may end a stall in any cycle.

The sizes are scaled down as follows:

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - model
   * - lanes
     - 12 to 20
     - 2
   * - buffer depth
     - 64 words
     - 6 words
   * - marker spacing
     - at least 48 pixels
     - 4 words
   * - lane skew
     - 8 pixel times
     - 1 word
   * - words behind the marker before an alignment error
     - 16
     - 1
   * - overflow limit
     - 62 (depth less 2)
     - 4 (depth less 2)
   * - stall time limit
     - 1024 cycles
     - any cycle (nondeterministic)
   * - flag tree stages
     - 2
     - 2
   * - ``FLUSH_LAST``, ``READ_GAP``
     - 3, 4
     - 3, 4
   * - write rate
     - input at most 1.9 pixels a cycle (interface, "Throughput")
     - a lane writes while fewer than 4 words wait in its buffer

The write limit is how the model states the rate rule: at a supported rate
the lanes are read faster than they are written, so a buffer never fills.
A write beyond it is a fault, which lets the overflow path run.

Checked properties:

- A marker at the head of an aligning lane stops its pointer at once, well
  within the specification's 4 cycles.
- Every lane steps in the same cycle, so the lanes leave their markers
  together.
- The first group after alignment has a marker on every lane, and every
  group has words of one stream position on every lane.
- No word is lost, duplicated or reordered while aligned: each group's tag is
  one more than the last. This holds with the overflow fault too, because
  the overflow restart comes before a replaced word reaches a group.
- No group is read without a valid head word on every lane.
- Once faults stop, groups can always flow again (liveness, as above).

Results
-------

Measured with rumur 2025.02.02 on the project machine, 4 threads a run.
The default target, both models and the seven variants, took 4 min 40 s.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - time
   * - training, 2 lanes
     - no error
     - 169,394
     - 3 s
   * - deskew, 2 lanes
     - no error
     - 494,408
     - 166 s
   * - training, 3 lanes (``make -C model/murphi training-3``, not in the
       default target because it comes close to the limit)
     - no error
     - 7,266,946
     - 222 to 286 s
   * - deskew, 3 lanes (run once by hand)
     - cut off at 300 s, still exploring with 0.46 million states queued
     - 2.84 million explored
     - over 300 s

What the models leave out
-------------------------

- Timing of the training handshake in cycles. The hold time is the
  assumption above, and the transmitter's response time is not bounded.
- A second receiver on the LOCKN line. With one, the line can stay low while
  this receiver releases it, so word lock can arrive while ``lockn`` is
  driven high. The model's check that flags this holds only for one
  receiver.
- Lane down and the read pointer reload after a quad reset (R5). In the
  deskew model every lane is always loaded, and ``align_run`` is always
  high. In the training model a quad reset is a loss of both locks.
- The stall time limit in cycles, and the double buffer and pixel output of
  the reassembly. At two lanes a group leaves in one cycle, so a buffer is
  always free.
- A lane that gains or loses a word (for example a byte count slip). The
  in-group marker check is then exercised only by an unflagged marker, which
  causes a realignment but no misalignment.
- Three lanes in the deskew model, which ran past 300 s.
- Write rates between the rate rule and the model's limit. Writes are either
  within the buffer limit or faults.

What the models decided
-----------------------

These choices were made while writing the models. The specification must
state them:

1. ``lockn`` falls when every lane has bit lock. Reading the plan as "after
   bit and word lock" deadlocks, since the transmitter sends commas only
   after it sees LOCKN low.
2. The minimum high time of ``lockn`` must outlast the transmitter's
   response to LOCKN and HTPDN, the lanes' latency and the lock and
   ``lockn_in`` synchronizers. It must also count from the fall of ``htpdn``,
   so that a short clear of ``CTRL.enable`` is seen by the transmitter before
   ``lockn`` falls. The transmitter's response time must be checked against
   the hold that ``CTRL.lock_hold`` selects (256 ns at its reset value).
3. Any loss of bit or word lock while ``lockn`` is driven low retrains,
   including a word lock loss during word lock wait.
4. A lane may keep word lock through D10.2. The link control ignores word
   lock while ``lockn`` is high, and waits for ``lockn_in`` low before it
   uses word lock.
5. A marker at the head stops the read pointer in the same cycle. The lane
   never reads past its marker, so the pointer never has to be moved back.
6. The words-behind limit ``W`` must satisfy ``S + 1 + r*t <= W < B - S - 1``
   for skew ``S``, marker spacing ``B``, write rate ``r`` and release latency
   ``t``, the 1 being the word not yet synchronized. The upper bound is for a
   lane one marker early, which happens whenever the flush lands between the
   lanes' copies of one marker. With 8, 48 and about 0.12 words a cycle over
   10 cycles, 16 fits (10 <= 16 < 39).
7. No group read is decided for ``READ_GAP`` cycles after one, and
   ``READ_GAP`` must be at least the flag tree depth plus one (3). The RTL
   uses 4.
8. A flush lasts at least the flag tree depth plus one cycles
   (``FLUSH_LAST`` at least 2), or a stale "all holding" brings the link up
   on words that are not markers. The RTL uses ``FLUSH_LAST`` of 3.
9. The overflow limit stays 2 words below the depth. With 1 word (limit 5 of
   6) the model finds a replaced head word taken into a group in the cycle
   the overflow is flagged.
10. Alignment while the transmitter still sends D10.2 finds no marker and
    waits without an error, because the stall time limit counts only while a
    lane holds a marker.

Counterexamples and tests
-------------------------

Each variant below fails as expected, and its trace is in
``build/model/murphi/NAME.log`` after ``make model``. The deskew traces show
pointers and tags shifted by a multiple of the marker spacing, since the
model stores each state in that form. The last column names the test of
the top-level testbench that each has become, and the run that holds it.

.. list-table::
   :header-rows: 1

   * - variant
     - changed constant
     - states to the failure
     - time
   * - ``lockn_after_word_lock``
     - ``LOCKN_AFTER_WORD_LOCK`` true
     - 1,800
     - under 1 s
   * - ``hold_after_htpdn``
     - ``HOLD_AFTER_HTPDN`` false
     - 71,930
     - 1 s
   * - ``hold_latency``
     - ``HOLD_COVERS_LATENCY`` false
     - 1,202
     - under 1 s
   * - ``unequal_broadcast``
     - ``UNEQUAL_BROADCAST`` true
     - 38,089
     - 5 s
   * - ``behind_limit``
     - ``BEHIND_LIMIT`` 2
     - 178,702
     - 28 s
   * - ``read_gap``
     - ``READ_GAP`` 2
     - 87,148
     - 9 s
   * - ``flush_length``
     - ``FLUSH_LAST`` 1
     - 143,396
     - 17 s

Runs of the deskew model by hand set the figures in items 7 to 9 above:
``READ_GAP`` of 3 and ``FLUSH_LAST`` of 2 pass (490,354 and 585,758 states),
and an overflow limit of 5 fails.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - variant
     - trace
     - testbench test
   * - ``lockn_after_word_lock``
     - ``lockn`` waits for word lock. The lanes gain bit lock on D10.2,
       ``lockn`` stays high, and the transmitter never sends a comma, so the
       link never comes up (liveness).
     - Training from power-up: ``lockn`` must fall while ``WORD_LOCK`` is
       still 0 and the lanes carry D10.2. Every run but ``axi``, at its
       first training.
   * - ``hold_after_htpdn``
     - ``CTRL.enable`` is cleared and set while the lanes hold bit lock. The
       hold is already over, ``lockn`` falls at once, the link comes up, and
       then the transmitter acts on the old HTPDN high and stops sending.
     - ``CTRL.enable`` cleared until the hold time is over, with every lane
       in bit lock on D10.2, and set again: ``lockn`` must stay high for 256
       cycles after ``htpdn`` falls, and the link must come up once (run
       ``axi``). Every run checks the 256 cycles after each fall of
       ``htpdn``, which also covers the short clear in run ``axi`` and the
       long one in run ``wraps``.
   * - ``hold_latency``
     - The hold ends before ``lockn_in`` has followed. A retrain during line
       wait leaves the old low edge of ``lockn_in`` arriving after the hold.
     - ``CTRL.retrain`` taking effect at each ``aclk`` edge from 4 ns before
       to 6 ns after ``lockn`` falls: ignored in bit lock wait, taken in line
       wait, ``lockn`` high 256 cycles again, and ``STATUS``, read back to
       back until the link is up, never past line wait before it has shown
       ``lockn_in`` high and then low, never back in line wait while the line
       stays low, and showing the line's level once it has been steady for
       256 cycles (run ``retrain``).
   * - ``unequal_broadcast``
     - The last lane sees ``mode_up`` and ``group_read`` one cycle late, so
       it steps one cycle after the others.
     - Link-ups with the last lane late by 0, 2, 4, 6 and 8 pixel times or
       early by 8: the first group has ``pix_ctrl[0]`` and every pixel from
       the same block (run ``marker``). The scoreboard applies the same rule
       to every link-up after which the data must be right.
   * - ``behind_limit``
     - With a limit of 2 words (``B - S - 1``), the flush lands between the
       two lanes' copies of marker 0. One lane holds marker 0, the other
       finds marker 4, the first lane's 2 words behind its marker don't trip
       the limit, and the lanes are released one marker apart.
     - The same link-ups, in blocks of 48 pixels. Alignment starts just
       after the last lane's first comma, so at the larger skews it falls
       between the lanes' copies of one marker, and the sweep must show
       alignment errors. The link must come up with all pixels of a group
       from one block (run ``marker``).
   * - ``read_gap``
     - With a gap of 2, the head valid flags still in the tree after a group
       read decide a second read before the lanes' new heads are valid.
     - Group reads at the lowest lane rate, where heads are empty between
       groups: every group must match the reference. Covered before these
       models by run ``lowrate`` (1.0 Gbps, lane 0 last by 2.5 pixels, every
       group compared), so no test was added.
   * - ``flush_length``
     - With ``FLUSH_LAST`` of 1, the stall time limit restarts alignment while
       both lanes hold their markers. The stale "all holding" reaches the
       state machine after the flush, which goes up while the lanes' heads
       are ordinary words.
     - A restart (words behind the marker or the stall time limit) in the
       cycle the last lane reaches its marker: the first group after the next
       link-up must be a marker group (run ``marker``). Runs of K28.5 behind
       every other lane's marker pixel stop their words, so the stall limit
       ends the stall, and the last lane's marker is moved one symbol at a
       time from about 10 cycles before the time-out to 10 after it. A lane
       17.5 pixel times late, whose skew shrinks by 1 ps a ns, does the same
       for the words-behind limit.

Each test was run on a copy of the RTL with the fault of its variant, and
fails there: ``lockn`` held until word lock (no fall at power-up), the hold
not restarted by ``htpdn`` (``lockn`` falls 208 cycles after ``htpdn`` in run
``axi`` and 1 cycle after it in runs ``axi`` and ``wraps``), ``lockn_in``
seen 320 cycles late (run ``retrain``), a words-behind limit of 39 (in run
``marker`` the link never comes up with the last lane early by 8 pixel
times), a read gap of 2 (every run) and a flush of 2 cycles (run ``marker``
sends an ordinary group as the first of a link-up at the stall time-out).
A copy in which the last lane sees ``mode_align``, ``mode_up`` and
``group_read`` one cycle late passes every run, and one with a lag of two
cycles passes runs ``marker``, ``workload`` and ``lowrate``. The read slice
takes a group only from head words that belong to its current read
pointer, and a late lane still holds its last head when the group is taken,
so the lag only delays the next group read. That variant is a fault of the
model's timing that the RTL does not have. A copy in which only ``mode_up``
is late fails runs ``marker`` and ``workload`` at the second group of each
link-up.
