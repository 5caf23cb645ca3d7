Quad 3: whole sign-off of the current quad
==========================================

The quad was rebuilt three times from its clock tree with ``make layout``
(8 threads) while the top's flow changed; each time its tree, routed and
streamed databases came out identical to those of quad 2 (same SHA-256), so
the layout is that of quad 2 on the current netlist. It was then signed off
whole and recorded with ``signoff run signoff/vborx_quad.toml -j 8
--record`` (20 minutes), which writes ``build/signoff/vborx_quad`` for the
top's levels check and the quad's rows of ``runs/signoff.csv``.

::

    SIGNOFF OPEN vborx_quad (not signed off): 25 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    OPEN  mutants      1 of 2 items passed, 1207 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Every layout check passed: placement, grid, size, structure, electrical,
parasitics, slack, corners, routing, equiv, lvs, clocks, constrained,
exceptions, sdc, rtl, power, ir, gatesim and drc, with design, crossings,
bench and coverage. The one open item is the mutant score, which the pending
list carries for the quad.

.. list-table:: figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack (ns)
     - 0.075707
   * - hold slack (ns)
     - 0.008318
   * - die area (um2)
     - 3,083
   * - cell area (um2)
     - 1,588.6
   * - wire length (um)
     - 32,199
   * - power (mW)
     - 4.2494
