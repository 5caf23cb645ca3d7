Runs
====

Each run of the physical flow that decided something, with its figures.
Timing is sign-off's (``--only slack,electrical`` or a whole run) where a
sign-off ran, else the flow's own at the stage reached. WNS and TNS are setup
at SS in function, hold is the worst of both modes at SS, TT and FF. DRC is
the detailed router's count. Area is the die, with the standard-cell area in
brackets.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow (tracks)
     - DRC
     - area (um2)
     - record
   * - quad 1
     - sign-off
     - +82.5
     - 0
     - -46.5
     - 0
     - 0
     - 3,083 (1,586)
     - `<layout_quad.rst>`_
   * - quad 2
     - sign-off
     - +75.7
     - 0
     - +8.3
     - 0
     - 0
     - 3,087 (1,586)
     - `<layout_quad.rst>`_
   * - top 1
     - global route
     - 
     - 
     - 
     - no pin access
     - 
     - 30,345
     - `<layout_top.rst>`_
   * - top 2
     - global route
     - 
     - 
     - 
     - congestion too high
     - 
     - 30,345
     - `<layout_top.rst>`_
   * - top 3
     - global route
     - +95.7
     - 0
     - +1.8
     - 568
     - 
     - 30,345
     - `<layout_top.rst>`_
   * - top 4
     - slack and electrical
     - +94.6
     - 0
     - +3.2
     - 20
     - 0
     - 30,345
     - `<layout_top.rst>`_
   * - top 5
     - sign-off
     - +17.4
     - 0
     - +6.4
     - 25
     - 0
     - 30,258 (4,413)
     - `<layout_top.rst>`_
   * - top 6
     - equiv, slack
     - -57.7
     - 
     - 
     - 25
     - 0
     - 30,258
     - `<layout_top.rst>`_
   * - top 8
     - slack and electrical
     - -131.3
     - 
     - -0.9
     - 27
     - 0
     - 30,258
     - `<layout_top.rst>`_
   * - top 9
     - slack and electrical
     - +17.2
     - 0
     - -0.6
     - 27
     - 0
     - 30,258
     - `<layout_top.rst>`_
   * - top 10
     - slack and electrical
     - +17.2
     - 0
     - +3.8
     - 27
     - 0
     - 30,258
     - `<layout_top.rst>`_

Quad 1 is the first routed quad, quad 2 the one with port buffers and the
shift-mode hold repair and ECO. Tops 1 to 3 failed or overflowed in global
routing. Top 4 is the first routed top, top 5 the one with the scan enable's
nets repaired in the shift ECO and the quad column centred on the 8.64 um
grid; its SRAM read clocks had lost their inversion. Tops 6 to 8 moved the
read clocks' tap up the tree (top 8's setup miss came from the shift ECO's
long-wire buffers on a functional path), and top 9 splits the ECO into a
functional and a shift session. Top 10 keeps 12 ps of shift hold in the ECO;
28 scan enable pins still break the slew limit there (0.48 ns against
0.32).

.. image:: quad_routed.png
   :width: 300

.. image:: top_routed.png
   :width: 150

The pictures are of quad 2 and top 10, with the clock nets drawn.
