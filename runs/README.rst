Runs
====

Each run of the physical flow that decided something, with its figures.
Timing is sign-off's (``--only slack,electrical`` or a whole run) where a
sign-off ran, else the flow's own at the stage reached. WNS and TNS are setup
at SS in function, hold is the worst of both modes at SS, TT and FF. DRC is
the detailed router's count. Area is the die, with the standard-cell area in
brackets. Hold buffers are counted in the final netlist by ``make
check-cell-share``, with their share of the level's cell area; an empty
field was not measured.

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
     - hold buffers
     - hold-buffer share
     - record
   * - quad 1
     - sign-off
     - +82.5
     - 0
     - -46.5
     - 0
     - 0
     - 3,083 (1,586)
     -
     -
     - `<layout_quad.rst>`_
   * - quad 2
     - sign-off
     - +75.7
     - 0
     - +8.3
     - 0
     - 0
     - 3,087 (1,586)
     -
     -
     - `<layout_quad.rst>`_
   * - top 1
     - global route
     -
     -
     -
     - no pin access
     -
     - 30,345
     -
     -
     - `<layout_top.rst>`_
   * - top 2
     - global route
     -
     -
     -
     - congestion too high
     -
     - 30,345
     -
     -
     - `<layout_top.rst>`_
   * - top 3
     - global route
     - +95.7
     - 0
     - +1.8
     - 568
     -
     - 30,345
     -
     -
     - `<layout_top.rst>`_
   * - top 4
     - slack and electrical
     - +94.6
     - 0
     - +3.2
     - 20
     - 0
     - 30,345
     -
     -
     - `<layout_top.rst>`_
   * - top 5
     - sign-off
     - +17.4
     - 0
     - +6.4
     - 25
     - 0
     - 30,258 (4,413)
     -
     -
     - `<layout_top.rst>`_
   * - top 6
     - equiv, slack
     - -57.7
     -
     -
     - 25
     - 0
     - 30,258
     -
     -
     - `<layout_top.rst>`_
   * - top 8
     - slack and electrical
     - -131.3
     -
     - -0.9
     - 27
     - 0
     - 30,258
     -
     -
     - `<layout_top.rst>`_
   * - top 9
     - slack and electrical
     - +17.2
     - 0
     - -0.6
     - 27
     - 0
     - 30,258
     -
     -
     - `<layout_top.rst>`_
   * - top 10
     - slack and electrical
     - +17.2
     - 0
     - +3.8
     - 27
     - 0
     - 30,258
     -
     -
     - `<layout_top.rst>`_
   * - quad 3
     - sign-off
     - +75.7
     - 0
     - +8.3
     - 0
     - 0
     - 3,083 (1,589)
     -
     -
     - `<quad_3.rst>`_
   * - top 11
     - slack, electrical, clocks, ir
     - +14.0
     - 0
     - -2.8
     - 184
     - 0
     - 30,258
     -
     -
     - `<top_11.rst>`_
   * - top 12
     - ECO
     -
     -
     -
     - 154
     - 0
     - 30,258
     -
     -
     - `<top_12.rst>`_
   * - top 14
     - sign-off
     - +18.6
     - 0
     - +11.0
     - 154
     - 0
     - 30,258 (4,667)
     -
     - 10.74%
     - `<top_12.rst>`_
   * - quad 4
     - sign-off, PASS
     - +75.7
     - 0
     - +8.3
     - 0
     - 0
     - 3,083 (1,589)
     -
     - 2.02%
     - `<quad_4.rst>`_
   * - quad 5
     - layout
     -
     -
     -
     - 0
     - 0
     - 2,949
     -
     -
     - `<closure.rst>`_
   * - quad 6
     - sign-off (crossings, record failed)
     - +86.7
     - 0
     - +9.0
     - 0
     - 0
     - 2,976 (1,591)
     - 394
     - 1.90%
     - `<closure.rst>`_
   * - top 15
     - layout
     -
     -
     -
     - 12
     - 0
     - 30,345 (4,691)
     - 6,403
     - 11.42%
     - `<closure.rst>`_
   * - top 16
     - layout
     -
     -
     -
     - 34
     - 0
     - 30,345 (4,598)
     - 5,594
     - 10.41%
     - `<closure.rst>`_
   * - top 17
     - layout
     -
     -
     -
     - 26
     - 0
     - 30,345 (4,511)
     - 4,555
     - 8.64%
     - `<closure.rst>`_
   * - top 18
     - slack, electrical, clocks, ir
     - +8.3
     - 0
     - +12.0
     - 10
     - 0
     - 30,345 (4,314)
     - 2,257
     - 4.36%
     - `<closure.rst>`_
   * - top 19
     - global route (100 rounds)
     -
     -
     -
     - 10
     -
     - 30,345
     -
     -
     - `<closure.rst>`_
   * - top 20
     - global route (reserve not applied)
     -
     -
     -
     - 10
     -
     - 30,345
     -
     -
     - `<closure.rst>`_
   * - top 21
     - layout
     -
     -
     -
     - 11
     - 0
     - 30,345
     - 1,812
     - 3.58%
     - `<closure.rst>`_
   * - top 22
     - slack, electrical, clocks, ir
     - +3.2
     - 0
     - +7.7
     - 16
     - 0
     - 30,345
     - 1,461
     - 2.93%
     - `<closure.rst>`_
   * - top 23
     - slack, electrical, clocks, ir
     - +5.2
     -
     - -9.1
     - 11
     - 0
     - 30,345
     - 1,239
     - 2.52%
     - `<closure.rst>`_
   * - top 24
     - slack, electrical, clocks, ir
     - +6.0
     - 0
     - +11.7
     - 11
     - 0
     - 30,345
     - 1,423
     - 2.82%
     - `<closure.rst>`_
   * - top 25
     - slack
     - +20.6
     - 0
     - +12.1
     - 5
     - 0
     - 30,345
     - 1,593
     - 3.19%
     - `<closure.rst>`_
   * - top 26
     - slack, electrical, constrained, exceptions, sdc
     - +4.1
     - 0
     - +12.0
     - 5
     - 0
     - 30,345
     - 1,741
     - 3.43%
     - `<closure.rst>`_
   * - top 27
     - slack, electrical, constrained, exceptions, sdc
     - +4.1
     - 0
     - +11.9
     - 5
     - 0
     - 30,345
     - 3,091
     - 5.86%
     - `<closure.rst>`_
   * - release (quad 6, top 27)
     - sign-off, PASS at both levels
     - +4.1
     - 0
     - +9.0
     - 5
     - 0
     - 2,976 (1,591) and 30,345 (4,382)
     - 394 and 3,091
     - 1.90% and 5.86%
     - `<release.rst>`_
   * - top 35
     - sign-off
     - +17.5
     - 0
     - +2.4
     -
     - 0
     - 30,258
     - 656
     - 1.20%
     - `<hold_recovery.rst>`_
   * - top 37
     - slack, electrical
     - +16.7
     - 0
     - +0.2
     -
     -
     - 30,258
     - 1,574
     - 2.99%
     - `<hold_recovery.rst>`_
   * - top 40
     - slack, electrical
     - +16.7
     - 0
     - +2.1
     -
     -
     - 30,258
     - 1,689
     - 3.23%
     - `<hold_recovery.rst>`_
   * - top 41
     - slack, electrical
     - +17.8
     - 0
     - +3.3
     -
     -
     - 30,258
     - 694
     - 1.33%
     - `<hold_recovery.rst>`_
   * - release run 1.1 (quad 7, top 42)
     - sign-off, both levels
     - quad +97.8, top +17.7
     - 0
     - quad +8.0, top +1.8
     - 2
     - 0
     - 2,976 (1,582) and 30,258 (4,180)
     - 313 and 627
     - 1.45% and 1.23%
     - `<release_1_1.rst>`_
   * - top 43, first layout with spares
     - slack, electrical
     - +42.5
     - 0
     - -4.6
     -
     -
     - 30,258
     -
     -
     - `<release_1_2.rst>`_
   * - release run 1.2 (quad 8, top 43)
     - sign-off, both levels
     - quad +99.7, top +42.5
     - 0
     - quad +9.0, top +0.9
     - 1
     - 0
     - 2,976 (1,593) and 30,258 (4,181)
     - 298 and 299
     - 1.39% and 0.59%
     - `<release_1_2.rst>`_
   * - ECO 1 on top 43, the patch bound and routed
     - slack, electrical, frozen, equiv
     - -30.1
     - -62.2
     - +1.0
     -
     - 0
     - 30,258
     -
     -
     - `<eco_1_3.rst>`_
   * - ECO 2, with 14 spare buffers
     - slack, electrical, frozen, equiv
     - +18.0
     - 0
     - +1.0
     -
     - 0
     - 30,258
     -
     -
     - `<eco_1_3.rst>`_
   * - release run 1.4 (quad 8, top 43 with ECO 2, rebuilt)
     - sign-off, all three configurations
     - quad +99.7, top +42.5, ECO'd top +18.0
     - 0
     - quad +9.0, top +0.9, ECO'd top +1.0
     - 1
     - 0
     - 2,976 (1,593) and 30,258 (4,181)
     - 298 and 299
     - 1.39% and 0.59%
     - `<release_1_4.rst>`_
   * - release run 1.5 (quad 8, top 43 with ECO 2, rebuilt)
     - sign-off, all three configurations
     - quad +99.7, top +42.5, ECO'd top +18.0
     - 0
     - quad +9.0, top +0.9, ECO'd top +1.0
     - 1
     - 0
     - 2,976 (1,593) and 30,258 (4,181)
     - 298 and 299
     - 1.39% and 0.59%
     - `<release_1_5.rst>`_
   * - 1.1 GHz grade, first run (quad at 2,997 um2)
     - layout, both levels
     - quad +47.4
     - quad 0
     -
     -
     -
     - 2,997 and 30,258
     - 443 and 322
     -
     - `<g11_place.rst>`_
   * - 1.1 GHz grade run (commit ``9a938fd``)
     - layout, both levels
     - quad +41.3, top +66.6
     - 0
     - quad +5.1, top +6.1
     - 0
     - 0
     - 2,976 (1,562) and 30,258 (4,036)
     - 304 and 378
     - 1.43% and 0.76%
     - `<g11_place.rst>`_
   * - 1.1 GHz grade, first full pass (commit ``7b1afde``)
     - sign-off, both levels
     - quad +58.1, top +68.1
     - 0
     - quad +4.0, top +3.9
     - 0
     - 0
     - 2,976 (1,562) and 30,258 (4,036)
     - 304 and 378
     - 1.43% and 0.76%
     - `<g11_closure.rst>`_
   * - 1.1 GHz grade, closure run (commit ``7c2134a``)
     - sign-off, both levels
     - quad +53.7, top +77.1
     - 0
     - quad +7.5, top +2.6
     - 0
     - 0
     - 2,997 (1,564) and 30,258 (4,073)
     - 303 and 237
     - 1.42% and 0.47%
     - `<g11_closure.rst>`_
   * - 1.1 GHz grade with the mend, first pass (ECO hold margin 6)
     - sign-off, both levels
     - quad +53.7, top +79.4
     - 0
     - quad +7.5, top +1.7 (flat -0.7)
     - 0
     - 0
     - 2,997 (1,564) and 30,258 (4,246)
     -
     -
     - `<mend_1_6.rst>`_
   * - 1.1 GHz grade with the mend (commit ``a393756``)
     - sign-off, both levels
     - quad +53.7, top +79.4
     - 0
     - quad +7.5, top +4.8
     - 0
     - 0
     - 2,997 (1,564) and 30,258 (4,251)
     - 303 and 361
     - 1.42% and 0.69%
     - `<mend_1_6.rst>`_
   * - 1.0 GHz ECO of the mend, one step (mapping derate 1.9)
     - sign-off, stopped after ``slack``
     - top -79.8
     - -156
     -
     -
     -
     - 30,258
     -
     -
     - `<mend_1_6.rst>`_
   * - 1.0 GHz ECO of the mend on release 1.3's top (commit ``ba3d1c4``)
     - sign-off
     - top +17.9
     - 0
     - top +1.0
     - 0
     - 0
     - 30,258 (4,181)
     -
     -
     - `<mend_1_6.rst>`_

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

Quad 3 is the whole, recorded sign-off of the quad, whose layout came out
identical in every rebuild since quad 2. Top 11 rebuilds the scan enable's
buffers by place before the clock tree and adds M6 and M7 straps over the
SRAMs; electrical and the clock slew at TT pass, the drop fell only at most
SRAMs, and shift hold from two reset and handshake inputs missed by 2.8 ps.
Top 12 halves the M8 and M9 pitch and tried a 20 ps shift margin in the ECO
(4,537 buffers, 69 broken limits, dropped); top 14 keeps the 12 ps margin and
gives only the inputs into synchronizers 12 ps more.

.. image:: quad_routed.png
   :width: 300

.. image:: top_routed.png
   :width: 150

Quads 5 and 6 and tops 15 to 27 close hold and the targets of the
specification that sign-off does not measure, recorded in closure.rst; the
release run is one clean ``make signoff`` of the final commit. Quad 7 and
tops 28 to 42 take out the hold buffers that no mode needed, at their
causes, and move the SRAM read clocks' taps; every one of those runs is in
hold_recovery.rst, and release 1.1 is one clean ``make signoff`` of commit
``871c8e1``. Quad 8 and top 43 add the spare cells of release 1.2; top 43's
first layout missed shift hold at the frame-memory inputs by 4.6 ps, until
the routed ECO read its constraints after an exact extraction, and release
1.2 is one clean ``make signoff`` of commit ``743f8f1``. ECOs 1 and 2 make
release 1.3's change in metal on top 43; the first missed setup at SS through
the patch's weak spare gates, the second splits those nets with spare
buffers.

The pictures are of release 1.2's quad and top, with the clock nets drawn.

Release 1.4 changes no layout: its release run rebuilds quad 8, top 43 and
ECO 2 from their scripts, and the ECO'd top's final DEF has release 1.3's
checksums. The bench's seed regression of release 1.4 is recorded in
regression_1_4.rst, with its table in regression_1_4.csv. Release 1.5 does
the same from the table-driven constraint files, with the same checksums;
its regression, on both grades, is in regression_1_5.rst and
regression_1_5.csv.

The two 1.1 GHz rows are the grade's layouts at 909 ps, recorded in "1.1
GHz grade: synthesis, placement and the quad's outline". No sign-off ran on
them, so their timing is the flow's own. Setup is the worst routed class
at SS in function, and hold is what the routed repairs left, not the worst
of all corners. The first run's quad was 0.324 um wider, and only the figures
that its record kept are given. The grade run is the one on committed
files, at the 1.0 GHz outline.

The grade's first full pass and closure run are recorded in "1.1 GHz grade:
first full pass and closure". Both ran sign-off on both grade levels, the
closure run also every project check on the grade's layouts, and its top
picture is g11_top_routed.png. The grade's layouts with the register-side
mend, and the 1.0 GHz ECOs of the mend (the one-step run that missed setup
and the signed-off one on release 1.3's top), are recorded in
"Release 1.6 work: the register side mended".
