Release 1.4: functional closure of the released block
=====================================================

Release 1.4 changes no layout. It widens the bench's regression to 24 seeds,
finds the cause of every miss that the regression showed, catches the
mutants that survived the bench, and writes the hand-off views of the
released top, which is release 1.3's. No fault of the RTL was found, so
there is no second metal-only change: the quad is release 1.2's and the top
is release 1.3's, rebuilt from their commits' scripts and checked against
their recorded checksums. The release run is ``make signoff`` on a clean
clone of commit ``181a26b``, followed by ``make handoff``,
``make handoff-checks`` and ``make handoff-checks-bad`` in the same clone.

Sign-off::

    SIGNOFF PASS vborx_quad: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vborx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vborx_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The clone stood beside the locked limits, so sign-off's lock check compared
them and passed in all three configurations (release 1.3's clone had none
beside it, and its lock check read N/A). ``make signoff`` took 69 minutes,
and ``runs/signoff.csv`` came out unchanged. The project's own checks passed
on both tops, with the same figures as in release 1.3's run: setup through
the patch +18.0 ps at SS, flat hold +1.8 ps, hold buffers 298 in a quad
(1.39%) and 299 at the top (0.59%), and the scan clock's flat insertion of
467.4 ps with 94.7 ps of skew.

The layout
----------

``make eco-release-check`` matched the rebuilt release 1.3 top to the
checksums in ``eco/release_1_3.sha256``, which were taken from a clean
build of release 1.3's commit ``e98b102`` before any script of this release
changed (``make quad-final quad-abstract top-final eco-final``)::

    final.def            40863b7ca0c26576dad5b27fd4eaf6d8dfa40129d418e60a322e8534f6b90fc7
    final.def COMPONENTS a411a6e7f59c939bb07d9e2b87a577a1e3e266f714244d966bb653f02a5050fe

The COMPONENTS checksum is release 1.2's, since the ECO moved no cell. Its
damaged case, release 1.2's top in its place, is refused. The helpers that
the ECO's binding and buffering each had (the spare test and distances) now
share one file, ``flow/eco_util.tcl``. With them folded, the buffered DEF
came out byte for byte the same, so the routing step was not redone and the
final DEF kept its checksum. The three timing checks of the ECO'd top
(flat timing, leaf hold and the paths through the patch) now open their
session from one file and take their worst path from one procedure. In a
run on the ECO'd top before the release run, all 14 of their sessions gave
the same judged lines as before the change.

Seed regression
---------------

``make regression`` runs the bench's twelve runs at seeds 1 to 24 on release
1.2's RTL and bench and on release 1.3's patched copy (576 runs). Its first
pass failed 16 runs, all faults of the bench, traced in
regression_1_4.rst:

.. list-table::
   :header-rows: 1

   * - run, seeds
     - first failing check
     - cause
   * - ``cfgreset`` 4, 7, 18, 19, 21
     - ``LANE_ERRORS[1] = 0x00000001 after aresetn, expected 0`` (and
       0x00010001)
     - The symbol in which the reset ``POLARITY`` starts is part inverted
       and can be a code error. The specification left the count open; it
       now states at most 2 errors, one of them a code error.
   * - ``cfgreset`` 14, ``axi`` 19, 23
     - ``link not up 30000 ns after ...``
     - After a ``CTRL`` write the bench waited for a block newer than the
       one in flight, which came through whole.

``cfgreset`` now repeats its ``aresetn`` step at ten points of a lane 1
symbol, so that seed 1 meets the case of seeds 4 and 7, and fails there with
the old check. On the final bench (commit ``0d08d12``, the
release commit's bench) all 576 runs pass, the slowest in 5.8 s.

Surviving mutants
-----------------

The 14 mutants that survived the bench at commit ``a90341e`` each have a
test in one of the twelve runs, listed in tb/README.rst with the failing
check seen with the mutant applied. None was equivalent, so no proof was
needed. Sign-off draws its sample from the RTL as it stands: the rehearsal, the CI
runs and the release run of this release drew the same 54 top and 51 quad
mutants, each placed at one instance. On the bench with the first 14 tests three of its draw still
survived: the picker's idle counter in lane 11 and the window reset in lane
0 (two of the 14, which the tests had been checked against at other
instances), and a quad mutant of the comma aligner's invalid-code counter
(``vborx_comma_align.sv:184``, lane 1). The last had been caught before:
the new tests in run ``errors`` moved its runs of three invalid codes later,
where no phase wrap of that lane fell inside a run, and the counter's fault
shows only then. The runs of three now repeat every 4 bytes in place of 16.
Each of the three has a test now that fails on sign-off's own mutated
netlist with that mutant on and passes with none.

Sign-off's figures in the release run:

.. list-table::
   :header-rows: 1

   * - configuration
     - drawn
     - caught
     - equivalent
     - survived
   * - ``vborx_quad``
     - 51 (31 from every line, 20 from control logic)
     - 30 and 20 (100% and 100%)
     - 1
     - 0
   * - ``vborx``
     - 54 (33 and 21)
     - 30 and 20 (100% and 100%)
     - 4
     - 0
   * - ``vborx_eco``
     - 54 (33 and 21)
     - 30 and 20 (100% and 100%)
     - 4
     - 0

The limits are 85% and 70%. Coverage is 99.0% of lines and 98.2% of
branches at the top (99.1% and 98.3% with release 1.3's bench) and 99.3%
and 99.0% in the quad.

Hand-off
--------

``make handoff`` writes the views of the released quad (release 1.2's) and
the released top (release 1.3's), the top's from the ECO's routed DEF and
GDS and from the ECO configuration's extraction. ``make handoff-release``
ties each view to its released layout and is the check that release 1.2's
views fail. Its lines, with the clone's folder left out of the paths:

    pass GDS: build/handoff/top/vborx.gds is the released build/eco/final.gds
    pass netlist: 30816 nets, each joining the same pins as in the released layout
    pass SPEF SS: 30816 nets, each joining the same pins as in the released layout
    pass Liberty slow and LEF: made from the released DEF and build/handoff/top/vborx_SS.spef
    handoff-netlist-proof: build/handoff/top/vborx.v equals the patched synthesis

and, on release 1.2's top views::

    FAIL GDS: build/handoff/checks/bad/release_1_2/vborx.gds differs from the released build/eco/final.gds
    FAIL netlist: 133 nets of the released layout differ or are missing, 51 nets are not in it (such as the net of _19496_:Y)
    FAIL SPEF SS: 133 nets of the released layout differ or are missing, 51 nets are not in it (such as the net of _19496_:Y)
    handoff-netlist-proof-bad: release 1.2's netlist differs from the patched synthesis, as it must

The quad's views pass the same way (10,887 nets). ``handoff-lef-pins`` and
``handoff-ports`` pass at both levels, and every damaged case of
``make handoff-checks-bad`` fails as it must. ``make handoff-timing`` ran
on the released views and passes 61 of its 64 figures. The three that fail
are the scan-shift hold figures of ``handoff_view_shift`` in
``signoff/pending``, which came out the same as on release 1.2's views
(quad 0 53.4 ps worse than flat at SS and 18.7 ps at FF, quad 3 21.7 ps at
SS, each with over 40 ps in hand).

Release checks
--------------

``signoff run --release`` then ran in the same clone for every
configuration, one at a time, the quad first (13, 17 and 20 minutes)::

    SIGNOFF PASS vborx_quad: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vborx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vborx_eco: 31 passed; not applicable: antenna, rebuilt, faults

CI
--

CI now also applies the ECO's patches to the base (``make eco-source`` and
its damaged case) and runs the patched copy's bench through sign-off's
design and bench checks. On a clean clone of ``181a26b`` it passed in 14.5
minutes, with sign-off's mutant check at 100% at both levels.

Not run in this release: ``make model``.
