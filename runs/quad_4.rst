Quad 4: whole sign-off with the sharper bench
=============================================

The layout of quad 3 was signed off whole again, unchanged, after the bench
gained checks for the quad's surviving mutants and the pending list was
emptied (``signoff run signoff/vborx_quad.toml -j 4 --record``, 31 minutes)::

    PASS  mutants      2 of 2 items passed, 1880 s
    SIGNOFF PASS vborx_quad: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - quad 3
     - quad 4
   * - verdict
     - OPEN (mutants)
     - PASS
   * - mutants, all modules
     - 24 of 30
     - 28 of 30
   * - mutants, control logic
     - 17 of 20
     - 16 of 20
   * - setup slack (ps)
     - +75.7
     - +75.7
   * - hold slack (ps)
     - +8.3
     - +8.3
   * - static IR drop
     - 
     - 0.16%

The control-logic draw caught one fewer than before (16 against 17 of 20,
above the 14 needed); the draw is the same, and the difference is in which
runs the sharper checks changed. The top has not been run whole since; its
last whole run (top 14) failed only on the pending row for its drop, since
removed, and on this level's earlier OPEN. Those two items, rerun alone on
the same top layout (``signoff run signoff/vborx.toml --only levels,ir``),
pass::

    PASS  ir           2 of 2 items passed, 484 s
    PASS  levels       1 of 1 items passed, 0 s
