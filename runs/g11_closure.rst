1.1 GHz grade: first full pass and closure
==========================================

The grade was taken from its trial to a full pass at both levels, scan
chains, clock trees, routing, GDS and sign-off included, and then closed
class by class. All runs are on this machine (15 cores) with the flow's
thread count pinned (``G11_CORES``). The layout stages take about five
minutes for both levels, so every idea below was run to the routed layout
and judged there, on the flow's own extraction, before sign-off saw it.

Run names:

.. list-table::
   :header-rows: 1

   * - run
     - sources and settings
     - folder
   * - first pass
     - commit ``7b1afde`` (release 1.5's grade settings), ``make g11-source``
       then ``make g11-quad-abstract g11-check-quad g11-top-final
       G11_CORES=8``, sign-off of both grade configurations
     - ``build/g11/layout``
   * - spares and trunk
     - the top's spare pitch and the scan trunk's aim (commit ``91b13c8``)
     - ``build/g11/run2``
   * - wide quad
     - the quads six sites wider and the top's pins from release 1.2's pin
       table, trunk tolerance still 12 ps
     - ``build/g11/run3``
   * - closure
     - commit ``3be210a`` (trunk tolerance 15 ps, the grade's growth figure);
       its final top DEF is ``58246f77...`` (MD5)
     - ``build/g11/run3``, then ``build/g11/layout`` by ``make g11-signoff``
       at commit ``7c2134a``

First full pass
---------------

Both levels routed with no violation and no global-route overflow, and
streamed to GDS. Sign-off ran on both grade configurations (``signoff run
signoff/vborx_quad_g11.toml`` and ``signoff/vborx_g11.toml``, ``-j 12`` and
``-j 10``, without ``--record``):

.. code-block:: text

   SIGNOFF FAIL vborx_quad_g11 (not signed off): 27 passed; failed: record;
     not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL vborx_g11 (not signed off): 28 passed; failed: levels, record;
     not applicable: frozen, antenna, rebuilt, faults
   ERROR record   runs/signoff.csv has no row for vborx_quad_g11: run once with --record, and commit it

Every judged check but ``record`` passed at both levels, and the top's
``levels`` failed only because the quad's own run was not a pass. Among
them: ``slack`` (quad 33 items, top 39), ``clocks``, ``electrical``,
``bench``, ``gatesim`` (the bench on the synthesized and the final netlist,
24 items at each level, where the grade's SRAMs and their address registers
take the same edge), ``equiv`` and ``rtl`` (the high-effort quad netlist and
the top proved against the grade's RTL), ``drc``, ``lvs``, ``ir``, ``power``,
``mutants`` (100% and 100%) and the ``max_delays_ns`` goal.

.. list-table:: first pass, sign-off figures
   :header-rows: 1

   * - figure
     - quad
     - top
   * - setup, SS (function)
     - +58.1 ps
     - +68.1 ps
   * - hold, worst (scan shift, FF)
     - +4.0 ps
     - +3.9 ps
   * - hold, function FF
     - +9.1 ps
     - +7.3 ps
   * - static IR drop
     - 0.13%
     - 1.62%
   * - power at ``test=bpp5`` (leakage)
     - 4.63 mW (4.5 uW)
     - 232.7 mW (2.59 mW)
   * - utilization (floorplan check)
     - 57.54%
     - 51.00%

Paths by class on the routed layouts (the flow's extraction, SS, function),
first pass against the closure run:

.. list-table::
   :header-rows: 1

   * - class
     - first pass (ps)
     - closure (ps)
   * - quad, registers on ``qclk``
     - +43.1
     - +37.1
   * - quad, SRAM write outputs
     - +41.3
     - +40.1
   * - top, registers on ``qclk0`` to ``qclk3``
     - +73.3 to +83.5
     - +72.8 to +83.0
   * - top, SRAM read address (``cclk``)
     - +66.6
     - +86.5
   * - top, pixel outputs
     - +103.3
     - +69.2
   * - top, ``aclk`` registers
     - +134.0
     - +106.5

The project's own checks (``make g11-checks``, written for this job) ran on
the first pass's layouts with sign-off's parasitics. Scan shift passed
through every chain (4 in the quad, 20 at the top), no control output was
unknown after reset, hold buffers were 1.43% of the quad's cell area and
0.76% of the top's, SLVT 0.40% and 2.10% of cells, every clock session
passed, and the hold report passed at every level, mode and corner. The
capture insertion, flat from the top's ``qclk`` pins, was 323.3 to 376.3 ps
at SS, 224.4 to 261.5 ps at TT and 171.2 to 199.6 ps at FF, against the
grade's window of 100 to 385 ps: 8.7 ps under the ceiling at SS. Flat timing
failed once, on a path that sign-off's view of the quad does not see (below).

Closure
-------

The top's routed shift repair (H2)
   The first pass put 139 hold buffers in at the routed ECO stage (release
   1.2: 44), 142 endpoints at up to -5.5 ps before repair: the frame-memory
   inputs into ``u_fm_pipe.u_north`` and the ``lockn_in`` synchronizer. The
   frame-memory registers' ``mclk`` sinks arrived 41 ps after the ``cclk``
   register that the port budgets count from, at FF. ``make
   g11-top-clock-excess`` on the first pass, with sign-off's SS parasitics,
   gave the grade's own routed excess over the tree stage's estimate:

   .. code-block:: text

      estimate qclk0 281.1  cclk 297.4  aclk 244.4  mclk 252.1
      routed   qclk0 278.2  cclk 299.1  aclk 250.7  mclk 267.0

   The 1.0 GHz setting aims the ``aclk`` leg 40 ps early for an excess that
   the grade's tree does not have (+6.3 ps), and ``mclk``'s +14.9 ps went
   unaimed. The grade now aims ``aclk`` 6 ps and ``mclk`` 15 ps early.

   The trunk's legs came out as built (SS, ps, the tree stage's log):

   .. list-table::
      :header-rows: 1

      * - leg
        - target
        - first pass
        - tolerance 12
        - tolerance 15
      * - ``cclk``
        - 117.3
        - 133.8
        - 134.6
        - 103.8
      * - ``aclk``
        - 140.5
        - 132.1
        - 133.6
        - 133.6
      * - ``mclk``
        - 153.3
        - 172.1
        - 157.6
        - 157.6

   A delay cell adds 29 to 30 ps on a leg at SS, where the 1.0 GHz tolerance
   of 12 ps assumed 24. The ``cclk`` leg, 13.3 ps short of its target, took
   a cell and arrived 17.3 ps late, and with the wider quads the tree
   stage's shift repair took 152 buffers at the ``lockn_in`` and Gray
   pointer synchronizers. With half the measured step (15 ps) it takes none
   and arrives 13.5 ps early.

   .. list-table:: hold buffers put in by stage, top
      :header-rows: 1

      * - run
        - tree
        - tree, shift
        - routed, function
        - routed, shift
      * - first pass
        - 214
        - 5
        - 2
        - 139
      * - spares and trunk
        - 224
        - 2
        - 0
        - 53
      * - wide quad, tolerance 12
        - 189
        - 152
        - 0
        - 6
      * - closure
        - 189
        - 15
        - 2
        - 2

The top's utilization and spares (H3)
   The top's spare grid fell from release 1.2's 32 groups to 27 because the
   control logic's flops spread over a box of 43.0 by 77.8 um, where the
   9 um grid's 32 points found a free place for only 14 dense groups beside
   the SRAM columns. An 8 um pitch gives 30 groups, 450 cells and 42.0 um2,
   1.02% of the other cells (7.5 and 7.7 um gave the same). The top's
   utilization counts its cells over the core less the quads. With the
   spares restored it ended at 51.06% in the 1.0 GHz quad outline, so the
   quads were grown by six sites to the widest core under the locked
   3,000 um2 (44.874 um, die 47.034 by 63.72 um, 2,997 um2), with the top's
   outline unchanged and its pins held (H4). The closure run ends at 51.46%
   at the top and 57.21% in the quad. The top's placed check now carries
   the grade's own growth, 1.3% (50.81% placed), where the 1.0 GHz part's
   3.2% would have passed a top that ends under the band.

The top's pins (H4)
   With the quad at 44.874 um the 1.0 GHz pin script moved 410 of the 445
   pins that it spreads by 0.048 to 0.336 um. ``flow/g11/pins_top.tcl`` puts
   every signal pin back at release 1.2's place from the committed pin table
   ``flow/top/pins_release_1_2.txt`` (written by ``make pins-table`` from the
   1.0 GHz top's floorplan), and ``make check-pins`` passes on the placed and
   final DEFs of the closure run: 860 pins equal to the table in name,
   direction, layer, shape, place and status.

The read address and the read clocks' tap (H1)
   The tap depth stays at one level below the ``cclk`` root. On the closure
   run the read address has +86.5 ps of setup at SS and +18.1 ps of hold at
   FF (the flow's extraction), where the first pass had +66.6 and +19.9.
   At FF the SRAM read clock arrives after the launching register, at SS
   74 ps before it, so a deeper tap that adds its 25 to 40 ps to the read
   clock would leave hold at FF with nothing, for setup that is met with 9%
   of the period in hand.

The quad's registers on ``qclk``
   The worst path is the 8b/10b decoder's valid flag
   (``u_align.symbol[5]`` to ``u_decoder.decode_valid_plus``), +43.1 ps on
   the first pass and +37.1 ps in the wider quad (flow), and +58.1 ps at
   sign-off on the first pass. It is met and was not changed.

Flat setup from ``scan_in[0]``
   On the first pass, flat timing in function at SS missed the 909 ps bound
   on ``scan_in[0]`` into quad 0's first scan flop by 25.0 ps: the top spent
   839.9 ps through 20 ``rebuffer`` cells from the pin on the south edge to
   quad 0 at the north end, against 470.7 ps in the 1.0 GHz top (7 cells).
   Sign-off times the top on the quad's view, which states the pin's setup
   from its clock pin (-155 ps at SS), and read +223.9 ps. The chains come
   from the timing-driven global placement. One attempt removed them before
   the resizer (71 cells on the scan inputs): the shift hold repair then put
   174 buffers in at the tree stage and 247 in function, so the chains were
   holding shift hold into the quads, and the attempt was dropped. On the
   closure run the path no longer binds: flat setup over all paths is
   +53.7 ps at SS, and the worst scan input path runs from ``scan_in[3]``.
   Nothing in the flow looks at this path flat, so a later layout can miss
   it again until ``make g11-checks`` runs.

Closure run
-----------

``make g11-signoff SIGNOFF_BARS= SIGNOFF_JOBS=12`` at commit ``7c2134a``
rebuilt both grade levels from the committed files in ``build/g11/layout``
(the top's final DEF is ``58246f77...``, as in the closure run's folder),
signed off both configurations with ``--record``, and ran every project
check on the final layouts:

.. code-block:: text

   SIGNOFF PASS vborx_quad_g11: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vborx_g11: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN PASS: 4 chains
   SCAN PASS: 20 chains
   XCHECK PASS
   clocks: every session passed
   flat_timing: every session passed
   hold report: every level, mode and corner passed

.. list-table:: closure run
   :header-rows: 1

   * - figure
     - quad
     - top
     - run
   * - setup, SS, function
     - +53.7 ps
     - +77.1 ps
     - sign-off slack
   * - hold, worst
     - +7.5 ps (FF)
     - +2.6 ps (shift, FF); +6.9 ps in function
     - sign-off slack
   * - flat setup and hold
     - 
     - setup +53.7 ps (SS); hold +7.0 ps (function FF), +5.1 ps (shift FF)
     - ``make g11-checks``
   * - hold buffers
     - 303, 1.42% of cell area
     - 237, 0.47%
     - ``make g11-checks``
   * - SLVT
     - 0.53% of cells
     - 2.31%
     - ``make g11-checks``
   * - insertion, SS
     - 289.0 ps
     - flat 376.0 ps in function, 495.3 ps in shift
     - ``make g11-checks``
   * - skew, SS
     - 27.5 ps (sign-off)
     - flat 32.1 ps in function, 83.2 ps in shift
     - sign-off clocks, ``make g11-checks``
   * - utilization
     - 57.21%
     - 51.46%
     - floorplan check
   * - die
     - 2,997.0 um2
     - 30,257.6 um2
     - sign-off
   * - static IR drop
     - 0.13%
     - 1.62%
     - sign-off ir
   * - power at ``test=bpp5`` (leakage)
     - 4.66 mW (4.4 uW)
     - 232.9 mW (2.59 mW), macros 219.5 mW
     - sign-off power
   * - mutants, coverage
     - 100%, 100%; lines 99.3%, branches 99.0%
     - 100%, 100%; lines 99.1%, branches 98.3%
     - sign-off

The capture insertion, against the grade's window of 100 to 385 ps:

.. list-table::
   :header-rows: 1

   * - view
     - SS
     - TT
     - FF
   * - flat, from the top's ``qclk`` pins
     - 318.4 to 376.0 ps
     - 220.9 to 260.7 ps
     - 168.4 to 199.5 ps
   * - the quad, from its own pin
     - 245.6 to 289.0 ps
     - 169.3 to 198.9 ps
     - 128.5 to 151.8 ps

The ceiling binds: 9.0 ps are left at SS, and more than 68 ps above the
floor at FF. The grade's routed trees now come within 3 ps of the tree
stage's estimate below every root mux (``make g11-top-clock-excess``:
``aclk`` +3.0, ``mclk`` +1.6, ``cclk`` +1.8, the quads -2.6 to -3.1 ps at SS).

The grade's hand-off views (``make g11-handoff``, ``make -k
g11-handoff-checks``) were written from these layouts and sign-off's
extraction. The LEF pins, ports, release ties and proofs pass at both
levels, and the grade top's LEF equals the 1.0 GHz top's pin by pin (860
pins). ``handoff-timing`` passes 59 of its 64 figures: in scan shift the
quad's views read hold 11.7 to 30.2 ps worse than flat timing, each with
over 75 ps in hand, the same kind of difference as the 1.0 GHz part's open
row. It stays open as ``g11_handoff_view_shift``. ``make -k
g11-handoff-checks-bad`` passed: every damaged view failed its check for its
reason, the 1.0 GHz views (from the clean clone of ``7b1afde``) failed the
grade's release tie and proof, and the grade's views failed the 1.0 GHz
part's.

The picture is the closure run's routed top (g11_top_routed.png), with the
clock nets drawn.

The release bars
----------------

``make g11-signoff`` on a clean clone of commit ``7c6d85a``, with the lock
beside it, rebuilt both grade levels (the same final DEFs as the closure
run, top ``58246f77...``, quad ``b92d9489...``) and ran sign-off with
``--release``, which compares the figures with the closure run's rows of
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS vborx_quad_g11: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vborx_g11: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN PASS: 4 chains
   SCAN PASS: 20 chains
   XCHECK PASS
   clocks: every session passed
   flat_timing: every session passed
   hold report: every level, mode and corner passed

``doc/hold_closure_g11.rst`` is that run's table. An earlier attempt at the
same commit's parent failed at once, because ``make signoff`` asked for
``--release`` and ``--record`` in one run, which sign-off refuses; commit
``7c6d85a`` records only in a run without the bars.

What was not run or not done
----------------------------

- The release run of 1.6, one ``make signoff`` on a clean checkout that
  rebuilds the 1.0 GHz part and the ECO as well, was not made, nor ``make
  eco-release-check``, ``make handoff`` and the grade's hand-off checks on
  a clean clone. The grade's hand-off checks ran on the closure run's
  layouts in the working tree.

- A report of the flat shift hold of ``scan_in[0]`` at FF, which would give
  the delay that shift really needs on that path, did not finish in 25
  minutes and was stopped.
- The read address's figures for H1 are the flow's extraction, not
  sign-off's.
- The 1.0 GHz part was not signed off again at this commit. Its layout
  stages read the grade table, which gained two rows of the capture window,
  so they will run again, with the same constraint values.
