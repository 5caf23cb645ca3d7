Release 1.4: seed regression of the bench
=========================================

``make regression`` runs the bench's twelve runs at seeds 1 to 24 on two
builds: release 1.2 (``rtl/`` with its bench) and release 1.3 (the copy that
``make eco-source`` writes, with its patched bench). That makes 576 runs,
three at a time. The fixes below were made at commit ``7bb9f8b``, where
all 576 runs passed (slowest ``cfgreset`` at seed 3, 5.1 s of wall time).
The tests that catch the surviving mutants then joined the bench, and the
regression was run again on the sources of commit ``0d08d12``, four at a
time, with ``make regression REGRESSION_JOBS=4``. All 576 runs pass there,
the slowest (release 1.3's ``cfgreset`` at seed 2) took 5.8 s, and the runs
took 849 s of wall time in all. ``regression_1_4.csv`` is the table of that
run, as the target wrote it.

The first pass, at commit ``a3c6818`` with the bench of release 1.3 as it
stood, passed 560 runs and failed 16. Every failure was a fault of the
bench, and each failed on both releases at the same seeds:

.. list-table:: Runs at seeds 1 to 24, failing seeds on each release
   :header-rows: 1
   :widths: 14 36 20 30

   * - run
     - before (``a3c6818``)
     - after (``7bb9f8b``)
     - slowest after (s)
   * - ``workload``, ``bpp3``, ``bpp5``, ``lowrate``, ``wraps``,
       ``errors``, ``retrain``, ``marker``, ``resets``, ``buffers``
     - none
     - none
     - 1.1, 0.7, 1.1, 0.4, 2.3, 4.9, 3.1, 3.7, 1.7, 4.3
   * - ``cfgreset``
     - 4, 7, 18, 19, 21 (``LANE_ERRORS`` after ``aresetn``) and 14 (link
       not up)
     - none
     - 5.1
   * - ``axi``
     - 19, 23 (link not up)
     - none
     - 1.3

The first failing check of each, as the table of the first pass gives it
(the same on both releases)::

    cfgreset  4  16284.500 ns: ERROR: LANE_ERRORS[1] = 0x00000001 after aresetn, expected 0
    cfgreset  7  16604.500 ns: ERROR: LANE_ERRORS[1] = 0x00010001 after aresetn, expected 0
    cfgreset 18  17124.500 ns: ERROR: LANE_ERRORS[1] = 0x00010001 after aresetn, expected 0
    cfgreset 19  16424.500 ns: ERROR: LANE_ERRORS[1] = 0x00010001 after aresetn, expected 0
    cfgreset 21  16644.500 ns: ERROR: LANE_ERRORS[1] = 0x00010001 after aresetn, expected 0
    cfgreset 14  46232.500 ns: ERROR: link not up 30000 ns after one write after aresetn, descrambler off
    axi      19  41952.500 ns: ERROR: link not up 30000 ns after descrambler on again
    axi      23  42340.500 ns: ERROR: link not up 30000 ns after descrambler on again

The traces below come from a monitor added to a copy of the bench for this
diagnosis and not kept in the project. Every ``qclk0`` cycle it printed
quad 0's configuration take, lane 1's polarity, counter clear, retimed
samples, aligned symbol and decoder flags, and it set each aligned symbol
beside the transmitter's symbol of the same index, with the reference
model's decode of both. A second monitor printed the configuration
handshakes, the quads' settings and the scoreboard's restarts.

The inverted lane after ``aresetn``
-----------------------------------

In ``cfgreset`` lane 1 is inverted on the line and in ``POLARITY``. When
``aresetn`` falls the bench stops inverting the line, and the quads keep
their polarity until the first word after the release. That word has bit 16
set and polarity 0. At seed 4::

    14464.026 ns cycle 13696: quad 0 takes cfg_data 0x143a0 (polarity bits 0000, clear bit16 1)
    14465.604 ns cycle 13697: pol 0 clear 1 ... counts code 1 disp 1
    14466.657 ns cycle 13698: pol 0 clear 0 ... counts code 0 disp 0
    14466.657 ns cycle 13698: aligned symbol #5870 design 0111011010 true 1000100101 = inverted
    14469.816 ns cycle 13701: aligned symbol #5871 design 0010010110 true 1101101001 = inverted
    14471.922 ns cycle 13703: aligned symbol #5872 design 1100100111 true 0011011001 MIXED  model: code_err 1
    14474.028 ns cycle 13705: counted code 1 disparity 0 (counts before: code 0 disp 0)
    14475.081 ns cycle 13706: aligned symbol #5873 design 1001001110 true 1001001110 = true

The counters clear at cycle 13698, and the new polarity reaches the decoder
with symbol 5872. The first wrong signal is that aligned symbol (lane 1's
``u_lane.symbol``, in line order above): its first 9 bits were retimed
under the old polarity and its last bit under the new, so it holds neither
the transmitted code nor its inverse. The reference decoder takes it as a
code error, as the design does, and the count lands after the clear. At seed
7 the new setting starts 2 bits into the symbol (``1100110101`` arrives as
``0000110101``), a code error, and one disparity error follows where the
running disparity meets the stream. Seeds 18, 19 and 21 are the same with
1, 4 and 5 old bits. The three symbols before the mixed one arrive inverted
and whole, and count nothing, because the line has not changed since
``aresetn`` fell 130 ns earlier. The disparity error that the line's change
gave (at 14345 ns) came before the clear.

The design does what the documents say. "Rovereto-VBORX specification",
section "Lane receiver": "The 16 samples are captured on the falling edge
of ``qclk``, retimed on the rising edge and inverted when the lane's
``POLARITY`` bit is set." "Rovereto-VBORX interface", section "Quad
handshakes": "The settings apply from the next cycle", and the lane error
counters clear "when it takes a word with bit 16 set". Neither said what a
lane counts when its polarity changes, and the bench assumed none but
disparity errors ("inverted codes being valid codes of the wrong
disparity"), which holds for whole symbols only. The verdict is a fault of
the bench, on an outcome that the specification left open.

The specification now states it ("Rovereto-VBORX specification", section
"Lane receiver", "Polarity change"): "The symbol that holds that bit is
part old and part new and can be a code error, a disparity error or a valid
code", and "A change of a lane's polarity therefore adds at most 2 errors
to its counters, at most one of them a code error." The word after
``aresetn`` "clears them one cycle after the take, and the first bit under
the new polarity reaches them about 9 cycles later". The interface's
"Configuration to the quads" and "Resets" and the reference model
(``polarity_change_counts``) follow. At the clear, every one of the 264
first words traced at seeds 1 to 24 (below) found three whole symbols of the
old setting in lane 1's pipeline and the first bits of the mixed one. The
whole symbols give nothing, the mixed one one error of either kind, and the
running disparity one disparity error at most, so the check is now at most 1
code error and 2 errors in all on the inverted lane, and 0 on every other
lane.

The new ``cfgreset``
--------------------

After the first ``aresetn`` step, ``cfgreset`` now inverts lane 1 again ten
times (line and ``POLARITY``) and repeats the step. Each release comes at
the first ``aclk`` edge, 60 ns or more after the fall, at which lane 1's
line is at bit 0, 1, ... 9 of a symbol. The bench cannot place the new
polarity exactly, since the take waits on ``aclk`` and then on ``qclk0``,
but the releases move it through the symbol. At seed 1, as traced:

.. list-table::
   :header-rows: 1

   * - step
     - old bits in the mixed symbol
     - the mixed symbol
     - ``LANE_ERRORS[1]``
   * - first ``aresetn``
     - 3
     - valid
     - 0x00000000
   * - release at bit 0 .. 9
     - boundary, 9, 2, 4, 5, 4, 4, 5, 8, 9
     - none, valid, code error, disparity error, code error, valid,
       valid, valid, valid, code error
     - 0x00010000, 0, 0x00010001, 0x00010000, 0x00010001, 0x00010000,
       0x00010000, 0, 0x00010000, 0x00000001

The release at bit 2 gives seed 7's case (2 old bits, a code error,
0x00010001) and the release at bit 9 gives seed 4's (9 old bits, a code
error, 0x00000001), both at seed 1, the seed of ``make bench`` and CI. With
the old check put back into a copy of the new bench, ``cfgreset`` fails at
seed 1::

    26904.500 ns: ERROR: LANE_ERRORS[1] = 0x00010001 after aresetn released at bit 2 of a lane 1 symbol, ...
    34162.500 ns: ERROR: LANE_ERRORS[1] = 0x00010001 after aresetn released at bit 4 of a lane 1 symbol, ...
    52632.500 ns: ERROR: LANE_ERRORS[1] = 0x00000001 after aresetn released at bit 9 of a lane 1 symbol, ...
    BENCH FAIL

Over seeds 1 to 24 the 264 steps put the start of the new polarity at a
symbol boundary 19 times and at 1 to 9 old bits 22, 33, 17, 28, 27, 29, 36,
27 and 26 times. Lane 1 then counted nothing 73 times, one disparity error
107 times, two 13 times, one code error 35 times and one of each 36 times.
Every seed has at least one step with a code error, so the old check fails
at every seed, and no step went past the new bound. The run's simulated time
grew from about 38 us to 75 us, within its 120 us watchdog, and its wall
time from 1.6 s to 3.8 s on average.

A configuration write whose block came through
----------------------------------------------

``ctrl_change`` writes ``CTRL`` and waits until the scoreboard starts again
at a marker group of a block newer than the newest block at the write. At
``cfgreset`` seed 14 the descrambler was turned off at 16204.5 ns, when lane
1, the lane without skew, had started block 0x50007 and the others were in
0x50006::

    CFG 16204.500 plan.scramble 0, sync_after 50007, resync_mark 8, newest 50007
    CFG 16213.595 quads' descramble 0000 (q3..q0)
    CFG 16325.000 marker pair: ... lane 0 pixel known: 1 (block 50007), sb tracking 0 resyncs 8
    CFG 16920.000 marker pair: ... lane 0 pixel known: 1 (block 50008), sb tracking 1 resyncs 9

Every quad took the word within 10 ns. The output left the expected groups
after the write and started again at the marker of block 0x50007, with
every group right from there, so the scoreboard never lost it again and the
wait for a later restart ran out. ``axi`` at seeds 19 and 23 is the same (block 0x20003 on
lane 1 at the write, restart at 0x20003). The design is right: "The quads
apply it independently, wherever their symbol streams stand"
("Rovereto-VBORX specification", section "Registers and quad handshakes").
A setting can therefore miss the data of a block that the leading lane has
already started, and the bench now accepts a restart at that block after a
configuration write (``disturb_setting``). The strict comparison after the
wait still checks every group.

What was not run or checked
---------------------------

- The regression runs the top-level bench alone, at seeds 1 to 24. On the
  final bench, ``signoff run ... --only design,bench`` passed for the top
  (122 s), the quad (108 s, through ``dut.u_quad0`` to ``dut.u_quad3``)
  and the ECO'd top (168 s). Sign-off's coverage, mutant and gate-level
  checks were not run. They repeat every run, and ``cfgreset`` now takes
  about twice its former time.
- The traces come from monitors that are not in the project. Their
  figures (old bits, counts per step) are quoted here and can be rebuilt
  only by adding a similar monitor.
- The bench places the release, not the point where the new polarity
  starts. At seed 1 no step started it at 1, 3, 6 or 7 old bits, and those
  were reached at other seeds only.
- The bound assumes that the lane keeps word lock. A ``POLARITY`` change
  with ``CTRL.commas`` at 0, where a K28.5 formed by the mixed bits would
  make the lane slip, is not tested, and a ``POLARITY`` write on a running
  link (``bpp5``) does not check the lane's counts.
- A restart at the block in flight is accepted after every ``CTRL`` write,
  which is looser than before by that one block, for all runs that use
  ``ctrl_change``.
