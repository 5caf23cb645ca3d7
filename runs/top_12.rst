Tops 12 to 14: upper straps and hold from the ports
===================================================

Each built with ``make layout`` (8 threads; the quad came out identical each
time). Top 14 was judged with ``signoff run signoff/vborx.toml --only
slack,electrical,clocks,ir`` and then signed off whole with ``--record``.

Upper straps
------------

Top 11 left the drop at 17.7 mV (VDD, lane 5) and 19.2 mV (VSS, lane 13).
The M8 and M9 pairs now come every 8.1 um in place of 16.2, so that an
SRAM's current runs at most 4 um along M8 to an M9 pair and at least two M8
pairs of each net cross every SRAM. M8 and M9 carry no signal, so routing
lost nothing: global routing ended with 154 tracks over (top 11: 184), and
detailed routing with no violation.

Hold from the ports in shift
----------------------------

Top 11 missed shift hold at FF by 2.8 ps (removal, ``crst_n`` into
``u_crst_sync.stage[0]``) and 0.5 ps (``lockn_in`` into its synchronizer),
where the ECO's shift session had read at least 13 ps in hand.

.. list-table::
   :header-rows: 1

   * - run
     - shift ECO
     - hold buffers
     - result
   * - top 12
     - margin 20 ps on every path
     - 4,537
     - 69 pins at or over the slew and load limits after the ECO (shift
       repairs hold alone); not signed off
   * - top 13
     - margin 12 ps, all inputs 12 ps earlier
     - 3,005
     - not signed off: the earlier inputs would include the quads' data and
       the bus, whose functional setup has 15 to 35 ps
   * - top 14
     - margin 12 ps, 12 ps earlier only for the inputs that reach a
       synchronizer's first stage (``ECO_PORT_HOLD_MARGIN``)
     - 3,005
     - slack and electrical pass

Top 13 and top 14 inserted the same buffers: the data inputs had more than
24 ps of shift hold in hand, and the buffers lie on the reset inputs, which
in shift drive the registers' resets directly (758 endpoints). Top 14 names
only the inputs that reach a synchronizer's first stage, which carry no
functional setup (aresetn, crst_n, lockn_in, mrst_n, qrst0_n to qrst3_n,
and the scan ports held by case analysis). No limit was broken after the ECO.

Results
-------

.. list-table:: ``--only slack,electrical,clocks,ir``
   :header-rows: 1

   * - item
     - top 11
     - top 14
   * - setup SS (ps)
     - +14.0
     - +18.6
   * - hold (ps)
     - -2.8 (removal, shift, FF)
     - +11.0 (removal, shift, FF)
   * - electrical
     - passes
     - passes (0 pins over)
   * - clock slew TT (ps, at most 60)
     - 26.1
     - 27.8
   * - drop VDD
     - 2.53%, 17.7 mV
     - 1.18%, 8.26 mV (lane 15)
   * - drop VSS
     - 2.74%, 19.2 mV
     - 1.20%, 8.37 mV (lane 0)

The ir check itself still fails, on the pending list alone::

    FAIL  ir           2 of 3 items passed, 788 s
            fail pending/*: nothing fails under the pending row vborx:ir: remove the row

so the row ``vborx:ir`` is to leave the pending list.

Whole sign-off
--------------

``signoff run signoff/vborx.toml -j 8 --record`` (36 minutes, beside other
jobs) on top 14, with the quad's run of quad 3::

    SIGNOFF FAIL vborx (not signed off): 27 passed; failed: ir; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  ir           2 of 3 items passed, 1437 s
            fail pending/*: nothing fails under the pending row vborx:ir: remove the row
    OPEN  levels       0 of 1 items passed, 0 s
            fail vborx_quad: build/signoff/vborx_quad/report.json says OPEN [open: listed at the block's level]

Every layout check passed (placement, grid, routing, drc, lvs, macros,
electrical, slack, corners, clocks, equiv, rtl, gatesim, power), with
design, bench, coverage, crossings, structure and mutants. ir fails only on
the stale pending row, and levels is open on the quad's mutant score. The
run wrote the top's 20 figures to ``runs/signoff.csv``: setup slack
0.018564 ns, hold slack 0.010987 ns, cell area 4,666.6 um2, die 30,258 um2,
wire length 392,620 um, power 220.3 mW.
