Hold-buffer recovery: quad 7, tops 28 to 42
===========================================

Release 1.0 (quad 6, top 27) was signed off with 3,091 hold buffers at the
top and 394 in the quad, and its hold report found that no mode needed 2,327
and 82 of them. Each layout below was built with ``make quad-final
quad-abstract top-final`` (8 threads, about 2 minutes for the quad and 3 for
the top) and judged by ``signoff run ... --only slack,electrical`` and by the
project's hold report on that run's parasitics. The RTL is that of release
1.0. Slacks are sign-off's, in ps.

Causes
------

**Padding of ends that met the margin.** The router's hold repair, in every
session, also padded ends that already met its margin. After global routing
at the top it found 79 ends short by up to 8 ps and inserted 606 to 914
buffers, over 200 of them on AFE inputs whose hold had 140 ps in hand at SS
and 295 at FF. The quad views are not the cause there: the quad instances
take the slow view at SS and the fast view at FF in that two-corner session,
and the AFE hold read 140.5 and 295.6 ps, as at sign-off. A session with the
slow corner alone padded the AFE inputs too (229 buffers), one with the fast
corner alone did not. The shift ECO inserted 1,421 buffers where one end
missed by 3 ps, 1,029 of them on the quads' status outputs. Every hold repair
of the flow now pads only the ends under its margin (``HOLD_REPAIR_ARGS``):
11 buffers mend the 79 ends after global routing.

**Quad views without shift checks.** The views were written from the
quad's functional constraints, which cut hold from the handshake and scan
inputs. They are now written from constraints that leave the mode free
(``constraints/vborx_quad_views.sdc``): the views gain hold checks at
``scan_in``, ``cfg_req``, ``cfg_data`` and ``stat_req``, and every other arc
is unchanged (compared arc by arc against views written from each mode's
constraints).

**Scan trunk aimed on estimates.** With the ends padded no more, the quads'
outputs into the top's aclk registers needed 1,044 to 1,123 buffers in shift
(tops 37 and 40). On top 40 the routed aclk tree below its mux came out 57 ps
later at SS than the placement's estimate, against 7 to 27 ps for the quads'
branches, 12 for cclk and 19 for mclk, so the aclk sinks came 40 to 60 ps
after the quads'. The trunk now aims the aclk leg 40 ps earlier
(``SCAN_TRUNK_ADJUST``). A trunk matched at FF instead (tops 38 and 39) moved
the frame-memory and AXI inputs' shift hold to -8 ps and the quads' outputs'
to -13 ps, and the ECO could not buffer those paths (RSZ-0064), so it was
dropped.

**Delay cells in the static pin trees.** The trees of ``scan_en`` and
``test_mode`` took 97 of the kit's delay cells, which serve no timed path
there and count as hold buffers. The trees are now built without them.

**Margins.** Each margin was compared with sign-off's reading on the same
layout, endpoint by endpoint at FF (top 35):

.. list-table::
   :header-rows: 1

   * - margin
     - repair's reading less sign-off's
     - now
   * - placement estimates (``HOLD_SLACK_MARGIN``, 10 ps)
     - median +0.4, at most +10.5 (scan data), +10.1 (registers); output
       ports -4.4 to -16.8 in function, -12.7 to -53 in shift
     - 10 ps; output ports in shift take 12 ps back
       (``SHIFT_OUTPUT_HOLD_RELIEF``)
   * - ECO on the routed layout (``ECO_HOLD_MARGIN``, 4 ps)
     - median +0.5, at most +4.4 on paths that end within 20 ps (quad outputs
       into synchronizers), and flat timing 1.2 ps worse than the top on the
       quad's views
     - 6 ps
   * - frame-memory and synchronizer inputs (``ECO_PORT_HOLD_MARGIN``, 12 ps
       more)
     - +1.9 and +0.7
     - removed, with ``ECO_HOLD_PORTS``

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS
     - hold
     - hold buffers (top)
     - result
   * - top 27 (release 1.0)
     -
     - +4.1
     - +11.9
     - 3,091 (5.86%)
     - 2,327 needed by no mode
   * - quad 7, top 28
     - ends padded up to the margin only, views from the free-mode
       constraints, SRAM read clocks on tap buffers
     -
     -
     - 522 named by the repair
     - tap nets named like their buffers, which left them partly annotated
       at sign-off; figures void
   * - top 29
     - tap buffer per five SRAMs, growth allowance 37
     - -1.5
     - +0.9
     -
     - read clock 80 ps behind the registers' leaves
   * - top 29, tree stage again
     - inverters driving three SRAM pins each
     -
     -
     -
     - tap edges of 154 to 171 ps, stage stopped
   * - top 30
     - a tap buffer per two SRAMs, amid them
     - +22.6
     - +2.6
     -
     - electrical fails: ``test_mode`` net at 0.41 ns
   * - top 31
     - ``test_mode`` gets a tree like ``scan_en``
     - -0.2
     - +3.4
     -
     - the functional ECO's limit repair was kept and cost the read data;
       the tap buffers took 89 ps, most of it the root's wire
   * - top 31, tree stage again
     - tap buffers beside the root buffer
     -
     -
     -
     - far tap edges of 109 ps, stage stopped
   * - top 32
     - tap buffers halfway to their SRAMs
     -
     -
     -
     - the functional ECO's limit round took the read data from +14.5 to
       +0.9 ps in its own reading
   * - top 33
     - functional ECO without limit repair
     - +17.3
     - +2.9
     -
     - a mux select inverter 107 um from its mux (0.35 ns)
   * - top 34
     - select inverters moved before the tree
     - +16.7
     - +2.7
     -
     - the tree stage moved the mux: 112 um, 0.42 ns
   * - top 35
     - select inverters placed beside their gates after the tree
     - +17.5
     - +2.4
     - 656 (1.20%)
     - whole sign-off passes; 97 delay cells in the static trees, needed by
       no mode (130 of 656)
   * - top 36
     - constraints read after extraction in the ECO, ECO margin 5, static
       trees without delay cells
     - +16.7
     - +0.3
     - 1,609 (3.07%)
     - dropped
   * - top 37
     - constraints read before extraction again, ECO margin 4
     - +16.7
     - +0.2
     - 1,574 (2.99%)
     - 1,044 on the quads' outputs in shift; flat hold -1.0 ps
   * - top 38
     - trunk matched at FF
     -
     -
     -
     - the ECO left the frame-memory and AXI inputs at -6.7 ps (RSZ-0064)
   * - top 39
     - trunk at FF, input ports repaired in the tree stage with 12 ps more
     - +18.4
     - -5.6
     -
     - the ECO left the quads' outputs at -5.6 ps (RSZ-0064)
   * - top 40
     - trunk at SS, ECO margin 6
     - +16.7
     - +2.1
     - 1,689 (3.23%)
     - 1,123 on the quads' outputs in shift
   * - top 41
     - aclk leg aimed 40 ps earlier
     - +17.8
     - +3.3
     - 694 (1.33%)
     - 82 needed by no mode (11.8%), 78 of them at output ports
   * - top 42
     - output ports' shift hold relieved by 12 ps in the tree stage
     - +17.7
     - +1.8
     - 627 (1.23%)
     - 41 needed by no mode (6.5%); the release candidate

The quad (quad 7) came out the same in every run from the first: 313 hold
buffers, 1.45% of its cell area, 12 needed by no mode.

By class, before and after
--------------------------

Top, from the hold report (release 1.0 on its release run, top 42 on its
``--only slack`` parasitics):

.. list-table::
   :header-rows: 1

   * - serves
     - endpoint group
     - top 27
     - top 42
   * - function
     - scan chain (into SI)
     - 149
     - 118
   * - function
     - input port to register
     - 383
     - 443
   * - function
     - register to register, one or across clocks
     - 19
     - 8
   * - shift
     - into a synchronizer
     - 193
     - 13
   * - shift
     - input port to register, register to register
     - 20
     - 4
   * - neither
     - out of a quad pin
     - 1,039
     - 0
   * - neither
     - into a quad pin (AFE inputs)
     - 721
     - 0
   * - neither
     - register to output port
     - 308
     - 37
   * - neither
     - into a synchronizer
     - 171
     - 0
   * - neither
     - other groups and no timed path
     - 88
     - 4
   * - all
     -
     - 3,091 (256.8 um2, 5.86%)
     - 627 (51.3 um2, 1.23%)

Quad: 394 (30.2 um2, 1.90%, 82 needed by no mode) before, 313 (22.9 um2,
1.45%, 12) after.

Not done here
-------------

The handoff-timing comparison on top 42 is recorded with the release run.
No buffer was removed by a stage of its own; every change above acts on the
cause.
