Release run
===========

``make signoff`` on a clean clone of commit ``d21889c`` (8 threads, build
folder empty at the start, about 75 minutes): synthesis, both levels to GDS
(quad 6 and top 27 came out again, bit for bit in their sign-off figures),
sign-off's whole run on the quad and then the top with ``--record``, the
project's own checks with the hold report, and the floorplan check of the
final layouts. ``make handoff`` and ``make handoff-checks`` followed, and
then ``signoff run --release`` on each level. The clone has no lock folder
beside it, so sign-off's lock check reads N/A there; ``signoff lock`` passes
in the project's own checkout.

Sign-off::

    SIGNOFF PASS vborx_quad: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vborx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``signoff run --release`` on each level, in the same clone, each with its
own output folder (``-j 4`` and ``-j 6``, side by side, 45 minutes)::

    SIGNOFF PASS vborx_quad: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vborx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Release 1.0 is commit ``d21889c`` on main (the README's releases table);
the repository carries no tag for it. CI (``.ci/run`` on a
clean clone of ``55d9464``, whose design files are those of ``d21889c``,
with an empty HOME) passed in 18 minutes.

.. list-table:: sign-off figures
   :header-rows: 1

   * - figure
     - quad
     - top
   * - setup slack, SS (ps)
     - +97.7 (func), +2,574 (shift)
     - +4.1 (func, SRAM read data, an estimate), +1,768 (shift)
   * - hold slack, worst of SS TT FF and both modes (ps)
     - +9.0 (FF)
     - +11.9 (FF)
   * - static IR drop, VDD / VSS
     - 0.107% / 0.108% (at most 0.8%)
     - 1.50% / 1.53% (at most 2.2%)
   * - die area (um2)
     - 2,976.4 (at most 3,000)
     - 30,345 (at most 30,700)
   * - mutants caught, all / control logic
     - 27 of 30 / 16 of 20
     - 27 of 30 / 16 of 20
   * - coverage, lines / branches
     - 99.3% / 99.0%
     - 99.0% / 98.2%
   * - power (mW, an estimate for the SRAMs)
     - 4.29
     - 220.4

The project's own checks, from the same run::

    SCAN PASS: 4 chains
    SCAN PASS: 20 chains
    XCHECK PASS
    pass hold cells          394,      30.18 um2 =  1.90% of cell area (under 8%)
    pass hold cells         3091,     256.84 um2 =  5.86% of cell area (under 10%)
    clocks: every session passed
    flat_timing: every session passed
    PASS final utilization 58.63%, within a point of the 58% target
    PASS final utilization 52.72%, within a point of the 52% target

The hold report (``doc/hold_closure.rst``, generated in this run) gives
worst hold of +9.0 ps in the quad and flat, and +11.9 ps at the top, all at
FF on scan-chain paths. It classes 2,327 of the top's 3,091 hold buffers as
needed by no mode on the final layout: 721 on the AFE inputs into the quads
and 1,039 on paths out of the quads. The hand-off timing check shows where
the second group comes from: the quad's views, written in function, read
hold out of the quads in scan shift 15 to 84 ps worse than flat timing, and
the top's shift repair times the quads on those views.

Hand-off (``make handoff``, then ``make handoff-checks``): the LEF pins and
the netlist ports match the routed layouts at both levels; the quad's
Liberty agrees with flat timing in function within 1.3 ps of hold and 3.5 ps
of setup; in scan shift the comparison fails on 13 figures, as the pending
list says. Every view check fails on its damaged view
(``make handoff-checks-bad``).

Not run here: the Murphi models (``make model``, outside CI), and the
capture cycle of scan test, which no mode times.
