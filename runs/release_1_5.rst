Release 1.5: the bench for any part's clocks, and the 1.1 GHz grade's trial
===========================================================================

Release 1.5 changes no layout and no RTL of the 1.0 GHz part. Its bench
takes the lane-rate ceiling from ``cclk`` and closes the weaknesses that
release 1.4 listed, its constraints read their values from one grade table,
and it holds the trial of the 1.1 GHz grade: the grade's RTL patch,
constraints, sign-off configurations, and its first synthesis and
placement (runs/g11_place.rst). The release commit is ``6bea492``; later
commits add only records and documents. The release run is ``make
signoff`` on a clean clone of that commit beside the locked limits, with
``make g11-trial`` beside it in the same clone.

Sign-off of the 1.0 GHz part::

    SIGNOFF PASS vborx_quad: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vborx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vborx_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The clone stood beside the locked limits, so sign-off's lock check compared
them in all three configurations. ``make signoff`` took 96 minutes of wall
time, with ``make g11-trial`` (47 minutes), the seed regression and two CI
runs beside it for part of that time, and ``runs/signoff.csv`` came out
unchanged. Sign-off's figures are release 1.4's: setup +99.7 ps at SS and
+96.3 ps at FF in the quad, +42.5 ps on the 1.2 top and +18.0 ps on the
ECO'd top; hold +9.0, +0.9 and +1.0 ps; power 4.19 mW a quad and 219.6 mW
at the top; static drop 0.14% and 1.54%. On the changed bench the coverage
is 99.3% of lines and 99.0% of branches in the quad, 99.0% and 98.2% on
the 1.2 top and 99.1% and 98.3% on the ECO'd top, and sign-off's mutants
are caught at 100% and 100% in all three (30 of 30 and 20 of 20, with 1, 4
and 4 more proved equivalent). The project's own checks passed on both
tops with release 1.4's figures: hold buffers 298 in a quad (1.39%) and 299
at the top (0.59%), flat hold +1.8 ps (scan shift, FF, ``fm_rdata_in[116]``
into the north stage), setup through the patch +18.0 ps, and every damaged
case failed as it must. The hold report (``doc/hold_closure.rst``) changed
only in the commit that it names.

The layout
----------

``make eco-release-check``, run in the clone after ``make signoff``, matched
the rebuilt release 1.3 top to the checksums in ``eco/release_1_3.sha256``::

    final.def            40863b7ca0c26576dad5b27fd4eaf6d8dfa40129d418e60a322e8534f6b90fc7
    final.def COMPONENTS a411a6e7f59c939bb07d9e2b87a577a1e3e266f714244d966bb653f02a5050fe

A rebuild of the 1.0 GHz layouts from the working tree with the
table-driven constraint files (``make quad-final quad-abstract top-final
eco-final eco-release-check``, before the constraints were committed) had
given the same checksums.

The constraint files of the 1.0 GHz part now read their periods,
uncertainties and bounds from ``constraints/grades.tcl``. Their
``write_sdc`` output on both levels' netlists equals that of release 1.4's
files, apart from the time stamp, and every layout stage that reads them
has the table in its key, so the rebuild above redid every stage from the
new files and came out with release 1.3's checksums.

The bench
---------

The bench and the reference model take the lane-rate ceiling from
``cclk``: 4.0 Gbps at 1.0 ns and 4.4 Gbps at 0.909 ns. At
``+period_ns=0.909`` the run ``bpp5`` clocks the quads at 909 and 910 ps.
Every run prints a ``STIMULUS`` line with a digest of all that it drove.
The tests for the five weaknesses of release 1.4's bench and for the
grade's two surviving mutants are described, with the damage each was seen
to fail on, in ``tb/README.rst``. The regression (runs/regression_1_5.rst)
passes all 1,152 runs on releases 1.2 and 1.3 and on the grade. At 1.0 ns
the eight runs that carry no new test draw at every seed what release
1.4's bench drew.

Sign-off's mutant draw is new on the changed bench and finds no survivor
in any of the three configurations.

The 1.1 GHz grade
-----------------

``make g11-trial`` in the release clone made the grade's copy, proved the
grade's read slice equal to release 1.3's one register ahead at its read
port (and saw the proof fail on a slice that reads one cycle late), placed
both levels (the quad routed for its views, the top routed for the paths
timed from pins), passed the floorplan checks (35 in the quad, 126 at the
top, placed and final), and ran sign-off's function checks on both grade
configurations::

    SIGNOFF PARTIAL vborx_quad_g11 (not signed off): 5 passed; not run: gatesim, size, ...
    SIGNOFF PARTIAL vborx_g11 (not signed off): 5 passed; not run: gatesim, size, ...

Lock, design, bench, coverage and mutants pass on both. Some run applies
each of the grade's periods: ``qclk`` at 0.909 and 0.91 ns, ``cclk`` at
0.909, ``aclk`` at 1.818. Coverage is 99.3% and 99.0% in the quad and 99.1%
and 98.3% at the top; the mutants are caught at 100% and 100% (30 of 30 and
20 of 20) at both levels. The grade's placed and routed DEFs in the clone
are byte for byte those of the run that runs/g11_place.rst records, so its
figures stand for this commit: the quad's netlist 1,270.6 um2 at the
2,976 um2 outline, placed setup at SS inside 5% of the period at both
levels but for the pin-timed AFE inputs with ideal clocks, and the trial
route's setup +41.3 ps in the quad and +66.6 ps at the top (the flow's own
figures). CI on the release commit runs ``make g11-source``, its damaged
case, and sign-off's lock, design and bench checks on both grade
configurations.

Hand-off and CI
---------------

``make handoff`` and then ``make -k handoff-checks handoff-checks-bad`` ran
in the clone after ``make signoff``. The views are release 1.4's, now with
the grade table beside each level's constraint files. Every check passes
but ``handoff-timing``, whose three figures stay as pending (scan-shift
hold into quad 0 53.4 ps worse on the views than flat at SS and 18.7 ps at
FF, into quad 3 21.7 ps at SS), and every damaged case fails as it must,
release 1.2's top netlist among them.

CI (``env HOME= bash .ci/run`` on a clean clone of the commits of this
release) passed twice while the release run was going, in 21.5 and 19.6
minutes of wall time with the release run's sign-off, the grade's trial and
the regression beside it, and once more on the record's commits in 18.0
minutes with one ``--release`` sign-off run (7 jobs) beside it; alone it
has not been timed since the grade's checks joined it. The grade's part, which runs beside the 1.0 GHz part's,
took about 12 minutes.

Release bars
------------

No configuration of the 1.0 GHz part has an open row, since the two pending
items are the project's own checks, so ``signoff run --release`` is asked
of all three (design review finding G5). The runs went one after another in
the release clone after ``make signoff`` (``--out build/release15/NAME``):

::

    SIGNOFF PASS vborx_quad: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vborx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vborx_eco: 31 passed; not applicable: antenna, rebuilt, faults

Their figures were not compared with those of ``make signoff``'s runs.

What was not run or checked
---------------------------

- The grade's configurations were run only with ``--only
  lock,design,bench,coverage,mutants``, and their early checks only while
  the constraints were written; the grade's layout figures are the flow's
  own, not sign-off's, and no equivalence check of the grade's netlists ran.
- No netlist simulation of the grade ran.
