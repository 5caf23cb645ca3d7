Release 1.5: seed regression on both grades
===========================================

``make regression`` runs the bench's twelve runs at seeds 1 to 24 on four
builds: release 1.2 (``rtl/`` with its bench) and release 1.3 (the copy that
``make eco-source`` writes) at ``+period_ns=1.0``, and the 1.1 GHz grade
(the copy that ``make g11-source`` writes, release 1.3 with
``g11/rtl.patch``) at ``+period_ns=0.909`` and at 1.0 (rows ``g11`` and
``g11-1.0``). That makes 1,152 runs. The table now keeps each run's period
and its ``STIMULUS`` line, whose digest hashes every symbol, sample word,
register write, reset and frame-memory word that the bench drove.

On the sources of commit ``6bea492`` all 1,152 runs pass (``make regression
REGRESSION_JOBS=3``, whose runs took 11.6 minutes of wall time beside the release run; the
slowest run, the grade's ``marker`` at seed 16 and 0.909 ns, took 6.0 s).
``regression_1_5.csv`` is the table of that run, as the target wrote it, and
the list of known misses is empty. At 0.909 ns the run ``bpp5`` drives
4.3992 Gbps with the quads' ``qclk`` at 909 and 910 ps; at 1.0 ns, 3.9990
Gbps at 1000 and 1001 ps, as before.

The first pass
--------------

The first pass ran on the bench of commit ``142f84d`` without its last two
tests (those for the grade's surviving mutants), six at a time. It passed
1,150 runs and failed 2, both at ``+period_ns=0.909`` on the grade's copy::

    g11 marker 24  8741.398 ns: ERROR: 8 alignment errors from 3 blocks with two extra markers, expected 6 or 7
    g11 wraps  23  39618.310 ns: ERROR: LANE_STATE[2] phase steps moved 0 in 2000 ns, expected about 323

The same two runs at 0.909 ns fail in the same way, at the same time, on
``rtl/`` and on release 1.3's copy (run by hand), so the grade's patch does
not cause them. Both are faults of the bench. They were traced on a copy of
the bench with a monitor added for the diagnosis and not kept; that copy
drew the same digest as the failing run.

``marker`` at seed 24
~~~~~~~~~~~~~~~~~~~~~

The run puts two extra markers into a block on lane 7, three blocks in a
row, and expects 6 or 7 alignment errors. Lane 7 was 6.0 pixel times behind
lane 1, and the transmitter's inserted K28.3 symbols put it further back.
In the last block lane 7 tripped the too-deep time-out about 17 pixel times
after its early marker, but by then lanes 1, 10 and 16 already held the
next block's marker::

    6102.427 lane 1 next-block marker written
    6105.424 lane 10 next-block marker written
    6116.990 lane 16 next-block marker written
    6117.115 align_fault too_deep lane_too_deep=00080
    6118-6121 flush: each read pointer copies its write pointer
    6291.643 align_fault too_deep lane_too_deep=00200   (the 8th error)

The flush passed over those three lanes' copy of the marker, the other 17
lanes held it and waited, and one of them tripped too-deep again. The RTL
does what "Rovereto-VBORX specification", sections "Lane buffers and read
side" (the read slice copies the write pointer every cycle while it
flushes) and "Deskew" (each time-out ends with an alignment error, a flush
and a new alignment), say. Nothing there promises that a flush lands before
every lane's copy of the next marker, so the count of 6 or 7 was the
bench's fault. At 1.0 ns seed 24 has the same skews, but its blocks were 50,
50 and 57 pixels long and gave 6 errors; the case needs a last block of
about 48 to 50 pixels with lane 7 about 7 pixel times behind.

The extra markers now go at pixels 4 and 16 (commit ``6bea492``), so the
stall ends before pixel 35 of lane 7, while the next block's marker is at
least 48 pixels on; the margin, about 2.7 pixel times, is worked out and not
measured.

``wraps`` at seed 23
~~~~~~~~~~~~~~~~~~~~

At ``CTRL.threshold`` 4 the run turns each quad's offset to +1% and -1% and
expects the phase to step. At 0.909 ns four bit times are 1000 ps, and quad
0's ``qclk`` went from 990 to 1010 ps in mid-cycle while lane 2 had just
stepped and then taken three more late votes, leaving its integrator at +3.
At 1000 and 1010 ps the samples repeat every 25 cycles, and for half of the
sampling points each pass of an edge gives exactly 6 votes on either side.
From +3 a step needs 7, so the phase never moved again, and bit lock, taken
again, stayed high while the lane slipped bits. The picker follows its rule
("Rovereto-VBORX specification", section "Lane receiver", the phase picker,
and "Bit lock beyond 1000 ppm": the phase can stand still beyond 1000 ppm),
and 1% is beyond the 1000 ppm that bit lock is promised for. The bench's
claim that a step takes 4 votes was wrong. At 1.0 ns the periods are 1042
and 1064 ps against 1053 ps, the pattern repeats only every 1,053 cycles,
and every sampling point gets a mix of 6- and 7-vote passes, so a stand-still
breaks at the next 7-vote pass; a cycle model of the picker written for the
diagnosis (not kept) found no such stand-still at 1.0 ns in 1,000 random
cases a direction, and 7 of 1,000 at 0.909 ns.

The offset is now the whole ps nearest 1% of four bit times, or one less
where that is exactly 1% (commit ``6bea492``): 991 and 1009 ps at 0.909 ns,
where every pass gives 7 or 8 votes, and still 1042 and 1064 ps at 1.0 ns.

What the runs drew at 1.0 ns
----------------------------

Release 1.4's bench was rebuilt from commit ``181a26b`` with only the
``STIMULUS`` print added (a copy outside the project) and run at seeds 1 to
24 with ``scripts/bench_regression.sh`` on release 1.2's RTL (288 runs, all
passing). Its digests were compared with the ``1.2`` rows of the table:

- 192 of 288 digests are equal: every run at every seed of ``workload``,
  ``bpp3``, ``bpp5``, ``lowrate``, ``wraps``, ``axi``, ``resets`` and
  ``buffers``;
- ``errors``, ``retrain``, ``marker`` and ``cfgreset`` differ at every seed.

On release 1.3's copy ``resets`` and ``retrain`` also differ from release
1.2's at every seed, since release 1.3's bench patch adds its own tests to
them. The grade's copy at 1.0 ns draws exactly what release 1.3's copy draws
(288 of 288 digests equal), so the grade's patch changes nothing that the
bench sees at 1.0 ns.

A run that differs carries a test added for this release: ``errors``,
``retrain`` and ``cfgreset`` the tests for release 1.4's weaknesses,
``marker`` and ``errors`` those for the grade's surviving mutants and the
marker fix. Only the lane-rate ceiling's change was compared alone, at seeds
1, 2, 3 and 5: all 48 digests equal release 1.4's.

What was not run or checked
---------------------------

- The regression runs the top-level bench alone, in Verilator. Netlist
  simulation of the grade was not run.
- The traces rest on monitors and a picker model written for the diagnosis
  and not kept.
- A damaged read slice of the grade that reads one cycle late is caught by
  ``marker`` at some seeds only (``tb/README.rst``).
