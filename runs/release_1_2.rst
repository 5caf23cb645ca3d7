Release run 1.2
===============

Release 1.2 puts spare cells into the base layers of both levels, so that a
later change of function can be made in metal alone. Its release run is
``make signoff`` on a clean clone of commit ``743f8f1`` (8 threads, build
folder empty at the start, 43 minutes): synthesis, both levels to GDS with
the spares (quad 8 and top 43), sign-off's whole run on the quad and then the
top with ``--record``, the project's own checks with the hold report, the
floorplan check of the final layouts, and the top's routed clock trees
against their estimates. ``make handoff``, ``make handoff-checks`` and
``make handoff-checks-bad`` followed in the same clone. The clone has no lock
folder beside it, so sign-off's lock check reads N/A there; ``signoff lock``
passes in the project's own checkout.

Sign-off::

    SIGNOFF PASS vborx_quad: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vborx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's checks all passed: scan shift through all 20 chains (10 spare
flops left out in the quad and 32 at the top), the reset X check, hold-buffer
and SLVT shares, clocks, flat timing at SS, TT and FF in both modes, the hold
report and the floorplan check of both final layouts. Their damaged cases,
among them a working flop that has lost its clock, failed as they must in the
same session's ``make checks-bad`` before the release (top 43).

Base layers
-----------

The ECO of release 1.3 starts from this top, rebuilt from committed files.
Its final DEF came out the same in three builds (the working build, the
first release clone of ``3984562`` and this one):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - SHA-256
   * - ``build/top/final.def``, whole
     - ``49b438b0c8a7261205b154a7b612c7b4cae987e12fbf125605f2057b68d35e52``
   * - ``build/top/final.def``, ``COMPONENTS`` section (cells and places)
     - ``a411a6e7f59c939bb07d9e2b87a577a1e3e266f714244d966bb653f02a5050fe``

Spares
------

.. list-table::
   :header-rows: 1

   * -
     - quad
     - top
   * - groups (over the control logic)
     - 10 (8)
     - 32 (19)
   * - cells, area
     - 150, 14.0 um2
     - 480, 44.8 um2
   * - share of the other standard cells' area
     - 0.90%
     - 1.08%
   * - leakage of the spares (TT)
     - 12.4 nW a quad
     - 39.8 nW, and 89.4 nW with the four quads'
   * - farthest control flop from a group
     - 15.5 um
     - 26.9 um

The spares' leakage is summed from sign-off's power report by instance
(``power/instances.tsv``, at TT, sign-off's power corner). It is about 0.003%
of the top's 2.59 mW of leakage.

Figures
-------

.. list-table:: sign-off and project figures, releases 1.1 and 1.2
   :header-rows: 1

   * - figure
     - 1.1 (``871c8e1``)
     - 1.2 (``743f8f1``)
   * - die, quad and top
     - 2,976 and 30,258 um2
     - 2,976 and 30,258 um2
   * - utilization, final
     - 58.28% and 51.83%
     - 58.68% and 51.82%
   * - top setup, SS
     - +17.7 ps
     - +42.5 ps (SRAM read data of lane 16, an estimate)
   * - top hold
     - +1.8 ps (``lockn_in``, shift, FF)
     - +0.9 ps (``fm_rdata_in[116]`` into the north stage, shift, FF)
   * - quad setup SS, hold
     - +97.8, +8.0 ps
     - +99.7, +9.0 ps
   * - flat setup, hold
     - +17.7, +2.0 ps
     - +42.5, +1.8 ps
   * - top hold buffers
     - 627 (1.23%), 41 needed by no mode
     - 299 (0.59%), 3 needed by no mode
   * - quad hold buffers
     - 313 (1.45%), 12 needed by no mode
     - 298 (1.39%), none needed by no mode
   * - flat insertion, SS, function and shift
     - 387 and 525 ps
     - 339 and 467 ps
   * - flat skew, SS, function and shift
     - 36 and 90 ps
     - 26 and 95 ps
   * - SLVT share of cells, quad and top
     - 0.3% and 3.6%
     - 0.1% and 2.7%
   * - static IR drop, quad and top
     - 0.11% and 1.53%
     - 0.14% and 1.54%
   * - power at the bench workload, quad and top
     - 4.25 and 219.5 mW
     - 4.19 and 219.6 mW
   * - mutants caught, each level
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20

Two changes besides the spares moved these figures. The routed ECO now
reads its constraints after an exact extraction (``tools/eco.tcl``,
``tools/eco_func.tcl``): the port budgets' reference register was picked on
wireless arrivals before, and the frame-memory inputs' shift hold at FF read
+6.2 ps in the ECO and -4.6 ps at sign-off on top 43's first layout. With the
pick made on routed arrivals and every net priced exactly, sign-off reads
+0.9 ps there, and the ECO repairs fewer ends that need nothing: the top's
hold buffers fell from 627 to 299. The hold-buffer shares are 0.64 and 0.06
points below release 1.1's.

The scan trunk's aclk adjustment
--------------------------------

The trunk aims the aclk leg 40 ps earlier, because on top 40 the routed aclk
tree below its mux came out 57 ps over the placement's estimate. ``make
top-clock-excess`` measures the mean latency below each root mux at SS, on the
tree stage's estimate and on the routed layout with sign-off's parasitics:

.. list-table:: routed less estimated, ps (SS)
   :header-rows: 1

   * - layout
     - aclk
     - cclk
     - mclk
     - quads
   * - 1.1, rebuilt from ``871c8e1``
     - +19.0
     - +1.8
     - +0.5
     - -2.2 to -3.2
   * - 1.2 (top 43)
     - +1.4
     - +1.6
     - +1.5
     - -2.0 to -3.7

On release 1.2's layout the aclk tree routes as estimated, so the 40 ps now
puts the aclk sinks about 40 ps ahead in shift. Shift hold closes with it at
every corner, and the flat shift skew is 95 ps of the 100 allowed. The
setting is kept for release 1.2 and listed as a weakness: on this layout it
rests on no measured excess.

Hand-off
--------

``make handoff`` and ``make handoff-checks-bad`` pass. ``make
handoff-timing`` passes 61 of its 64 figures and fails three, all scan-shift
hold into a quad, where the quad's views read hold worse than flat timing:
quad 0 by 53.4 ps at SS and 18.7 ps at FF, quad 3 by 21.7 ps at SS (every one
of them with over 40 ps in hand). The function setup into quad 0 from
``scan_in``, which failed in release 1.1, now passes. The row
``handoff_view_shift`` in ``signoff/pending`` carries these figures.

``signoff run --release`` then passed at both levels in the same clone, the
quad first and the top after it (a first try ran them side by side, and the
top's levels and record checks could not find the quad's own run while it
was being written)::

    SIGNOFF PASS vborx_quad: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vborx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Not run in this release: ``make model``.
