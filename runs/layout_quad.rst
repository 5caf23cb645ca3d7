Quad: clock tree to sign-off
============================

The quad (5 lanes, 10,900 cells after placement) was taken from the placed
database through the clock tree, global and detailed routing, an ECO and the
final stream with ``make quad-final quad-abstract`` (8 threads, about a
minute in all). Each stage keeps its database under ``build/quad/pnr``.

Clock tree
----------

The tree builder gave qclk 2,292 sinks under 74 buffers, 139 to 151 ps of
insertion and 12 ps of skew at SS, with clock wires estimated on M5 and
``-max_skew 40``. At FF the falling-edge capture flops then saw only 76 ps,
below the 100 ps floor that the capture window needs at every corner. We
put buffers between the qclk pin and the tree until the earliest capture flop
reached 115 ps at FF (``CAPTURE_PINS``). Two BUFx4 did it, and since they
move every sink alike the skew stayed as built.

.. list-table:: qclk after the tree and repair, placement estimates, derates included
   :header-rows: 1

   * - corner
     - insertion (ps)
     - skew (ps)
   * - SS
     - 200 to 262
     - 45
   * - FF
     - 113 to 144
     - 29

Setup after the tree was met by 74 ps, and hold repair at SS and FF with a
10 ps margin took 137 buffers (0.7% of the area). Global routing ended with
no overflow; detailed routing ended with no violation.

First sign-off
--------------

The first whole sign-off of the routed quad failed three layout items
(``signoff run signoff/vborx_quad.toml``)::

    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[0], ...
    fail removal/shift/SS: -0.046504 ns, qrst_n to u_reset_sync.stage[1]$_DFF_PN0_/RESETN
    fail hold/shift/FF: -0.006789 ns, cfg_req to u_config.u_request_sync.stage[0]$_SDFF_PP0_/D

The scan ports come after the flow's port buffering, so they had none. The
shift misses are on paths that the functional constraints exclude from hold
(asynchronous inputs), so the functional repair never saw them. We added
a buffer at every port that meets anything but a buffer (before the tree), a
hold repair in the shift constraints right after the tree (``cts_shift.tcl``,
18 buffers at a 10 ps margin; 25 ps took 1,606 and was dropped), and an ECO
on the routed layout that repairs shift hold on extracted wires
(``eco.tcl``), since the routes took 11 ps of that margin.

.. list-table:: ``--only slack,electrical``
   :header-rows: 1

   * - run
     - setup SS (ps)
     - hold (ps)
     - electrical
   * - first routed quad
     - +82.5
     - -46.5 (removal, shift)
     - scan_in unbuffered
   * - with the fixes above
     - +81.6
     - +8.5
     - pass
   * - the same flow on the latest netlist
     - +75.7
     - +8.3
     - pass

The other failures of that run are not the layout's: ``structure``
(constant write-data bits and reserved configuration bits, which need
``[[allow]]`` entries), ``gatesim`` (the errors and resets tests fail on the
synthesized netlist as on the routed one), ``power`` (the workload runs qclk
at 1.054 ns), ``mutants`` and ``record``.

The whole sign-off of the quad with these fixes passed every layout check
(placement, grid, routing, drc, lvs, clocks, slack, electrical, corners,
equiv, rtl and gatesim). It failed ``structure`` (unread reserved
configuration bits), ``power`` and ``ir`` (the workload's qclk period),
``mutants`` and ``record``, which the design's later changes address. The
netlist changed under that run, so a whole sign-off of the current quad is
still to be made.
