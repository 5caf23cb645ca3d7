Release 1.6 work: the register side mended
==========================================

Two faults of release 1.3's RTL, which the 1.1 GHz grade shares, are mended
in the released RTL (``eco/rtl.patch``), each with a test in the released
bench (``eco/bench.patch``). The grade is laid out again with the mend and
signed off. The 1.0 GHz part takes the mend as a second metal-only change on
release 1.3's routed top, from a committed patch, and is signed off. The
figures below are from working runs on the files of the commits named; no
release run has been made.

The faults and the mend
-----------------------

``COUNTER_CLEAR`` against a completing snapshot. ``vborx_regs`` registered
``counter_clear`` one ``aclk`` cycle after the write's decode, while
``ALIGN_ERRORS`` and the write itself take effect at the end of the decode
cycle. A snapshot that completed at that edge was taken with counts from
before the clear and age 0, so software that cleared and then read took old
errors for new ones. ``counter_clear`` is now the decode itself, and the quad
links drop that snapshot, flip the clear toggle and hold off requests at the
write's own edge.

``htpdn`` in a register reset with ``CTRL.enable`` clear. The reset sets
``CTRL.enable`` to 1 at the next ``aclk`` edge, while ``registers_up`` falls
two ``cclk`` edges after ``aresetn`` through its synchronizer. When
``aresetn`` fell in the ``cclk`` cycle before an ``aclk`` edge, ``htpdn``
was low for one ``cclk`` cycle. The ``htpdn`` term now takes ``enable``
through one ``cclk`` register (``u_link_ctrl.enable_q``), so
``registers_up`` always falls first. The link state machine reads ``enable``
directly, as before, since it meets no second view of the reset.

The tests extend the runs ``axi`` and ``resets`` and use ports and registers
only:

.. list-table::
   :header-rows: 1

   * - run
     - unmended RTL
     - mended RTL
   * - ``axi``, Verilator seeds 1 to 3, bench seeds 2 to 4
     - fails: 5 to 9 stale reads in 32 clears, for example ``LANE_ERRORS[10]
       0x00000025 in a read 4 cycles after COUNTER_CLEAR (try 2),
       0x0000001d held at the clear``
     - passes
   * - ``resets``, the same seeds
     - fails at the 8 phases in the second ``cclk`` half of the ``aclk``
       cycle: ``htpdn 0 while aresetn is low, which fell 1.062 ns after an
       aclk edge with CTRL.enable clear``
     - passes
   * - ``axi`` and ``resets`` at ``+period_ns=0.909``
     - both fail
     - both pass

All 12 runs pass on the mended RTL at seed 1. ``axi`` grows from 18.6 to
28.1 us of simulated time and ``resets`` from 25.8 to 27.5 us. The
24-seed regression was not run.

The 1.1 GHz grade
-----------------

The grade is laid out from its RTL, so ``make g11-layout`` made both levels
again. The quad does not change and came out equal to the grade's closure
run to the byte (final DEF MD5 ``b92d9489...``). The top's synthesis grew
from 15,668 to 15,788 cells.

The first full pass signed off, but flat timing missed hold in scan shift at
FF by 0.7 ps on a frame-memory input, where the routed ECO's extraction had
read +6.1 ps and sign-off's top +1.1 ps:

::

    FAIL hold flat shift FF: -0.7 ps, input port to register, fm_rdata_in[91] -> u_fm_pipe.u_north.q[91]$_SDFF_PP0_/D

The 1.0 GHz part's ECO margin of 6 ps rests on a difference of 4.4 ps; the
grade showed 6.8, so its top takes a margin of 9 ps
(``flow/g11/settings.mk``). Only the routed ECO stage reran. Then, on the
files of commit ``a393756``:

::

    SIGNOFF PASS vborx_quad_g11: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vborx_g11: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - grade closure run (``7c2134a``)
     - with the mend (``a393756``)
   * - setup, SS, top
     - +77.1 ps
     - +79.4 ps
   * - hold, top (scan shift, FF)
     - +2.6 ps
     - +4.8 ps
   * - flat setup, SS
     - +53.7 ps
     - +15.5 ps (``scan_in[2]`` into quad 0)
   * - flat hold
     - +5.1 ps
     - +2.4 ps (``fm_rdata_in[68]``, scan shift, FF)
   * - hold buffers, top
     - 237 (0.47%)
     - 361 (0.69%)
   * - cell area, top
     - 4,073.1 um2
     - 4,250.6 um2
   * - flat capture insertion, SS
     - 318.4 to 376.0 ps
     - 317.0 to 374.4 ps (window 100 to 385)
   * - power, bench workload
     - 232.9 mW
     - 233.0 mW

Every project check passed (``make g11-checks``, hold table in
``doc/hold_closure_g11.rst``). The flat setup from ``scan_in`` is again the
closest flat path, as in the grade's first pass, and has 15.5 ps in hand.

Both top configurations of the grade and the 1.0 GHz part list only
``axi_wdata[20]`` to ``[31]`` as unread inputs now. The grade's ``structure``
check passed with 17 listed unread inputs (four address bits, twelve data
bits and ``axi_wstrb[3]``), so no data bit that a register reads was found
unread. Release 1.2's top passed the same way (17 listed) in a whole run on
the files of ``ba3d1c4`` (``SIGNOFF PASS vborx: 29 passed``, every figure as
recorded), and so did the ECO'd top with the mend (below).

The 1.0 GHz part
----------------

Single step. The whole released patch was first derived on release 1.2's
routed top, as release 1.3's was. The snapshot fault's mend came out as a
rewire of the old ``counter_clear`` register's loads onto its data input, at
no cell, and the ``htpdn`` mend as one spare flop and one rewired input. The
lock-hold logic was derived again with other cuts, and its estimate and
sign-off fell short of release 1.3's:

.. list-table::
   :header-rows: 1

   * - mapping derate
     - patch gates
     - estimate, setup (ps)
     - buffer step's derated estimate (ps)
   * - 1.9
     - 68
     - +22.4
     - -64.9
   * - 2.2
     - 72
     - -20.6
     - -110.9
   * - 2.6
     - 81
     - -101.9
     - -201.7
   * - 3.0
     - 79
     - -15.9
     - -103.6

At 1.9 sign-off read::

    FAIL  slack        38 of 39 items passed
          fail setup/func/SS: -0.079804 ns (at least 0), spare_17_flop0/QN to u_link_ctrl.hold_count[4]$_SDFFE_PP0P_/D; 15 of 12781 endpoints miss, by 0.1561 ns in all

The path runs from ``u_regs.lock_hold[0]`` (``aclk``) through nine spare
gates in six groups to the hold counter on ``cclk``, with slews up to 207 ps
on ``NOR2xp33`` and ``NAND2xp5`` spares driving long wires. The buffer
step's derated figure, not the check without the derate, was the one that sign-off
bore out. Five paths from ``aresetn``'s synchronizer into the snapshot
registers also missed, by 1.6 to 3.3 ps, since the rewired clear now carries
the register reset that the old register's data input held. That run was
stopped before it finished.

Two steps. Release 1.3's ECO is now rebuilt first (``make eco-13``), and
the released patch derived on its routed top, so that only the mend is
new. The first step gave release 1.3's routed top to the byte (SHA-256
``40863b7c...``, as ``eco/release_1_3.sha256`` holds). The second step's
derivation found the ``htpdn`` mend and the clear's rewire for three quads,
then failed its final proof::

    RuntimeError: the edited netlist differs from the patched synthesis at: reg:g_quad_link[2].u_quad_link.snapshot[0] ...

The random words rarely set the clear's decode (about one state in 16,000
against 8,192 words), so 21 trial fixes failed their proofs first and each
round took about seven minutes. Two more runs with other random seeds made
the same fixes and failed the same way; a third was stopped.

The committed patch. The mend's patch is written out in
``eco/mend_1_6.connections`` and taken in place of the derivation
(``ECO_PATCH_GIVEN``): the new register and the ``htpdn`` rewire as the
one-step derivation found them, and the clear's two root loads on the
complement of ``_09876_``, which the two-step derivation found for them, in
place of the old register's data input, which carries the register reset
and arrives about 500 ps later. The first binding drove ``eco_fix2`` twice,
since release 1.3's patch already holds a net of that name, and eqcheck
refused it; the patch's nets and gates are now named ``eco_mend_*``. The
buffer step counts every spare in use as the patch's and so read release
1.3's routed patch on wire estimates, so it takes no buffer here. On the
files of commit ``ba3d1c4``:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - binding
     - 5 spares (an ``INVx1`` for the clear, a ``NAND2xp5``, an ``INVx1`` and
       a ``BUFx2`` for ``enable_q``'s data and output, an ``SDFHx1``), 3
       loads rewired, 14 nets changed
   * - proof
     - eqcheck: EQUIVALENT against the patched synthesis
   * - estimate through the spares in use
     - setup +82.2 ps, hold +124.6 ps
   * - route
     - 14 nets, 0 violations; all 31,092 other nets identical to release
       1.3's top
   * - ``enable_q``'s clock leaf
     - ``clknet_leaf_63__09125_``, 35 registers, worst hold +15.1 ps (shift,
       FF)

::

    SIGNOFF PASS vborx_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5's run (release 1.3's top)
     - with the mend (``ba3d1c4``)
   * - setup, SS
     - +18.0 ps
     - +17.9 ps (``u_regs.lock_hold[0]`` into the hold counter)
   * - hold
     - +1.0 ps
     - +1.0 ps (scan shift, FF, frame-memory inputs)
   * - synthesized cells
     - 15,626
     - 15,685
   * - power, bench workload
     - 219.6 mW
     - 219.6 mW
   * - coverage, lines and branches
     - 99.1% and 98.3%
     - 99.1% and 98.3%
   * - mutants
     - 100% and 100%
     - 100% and 100%

``make eco-checks`` passed on it: scan shift through every chain, hold at
every level, mode and corner, flat timing, hold on the new register's clock
leaf and the paths through the patch (setup +17.9 ps, hold +48.8 ps at FF),
each damaged case failing as it must. ``make eco-release-check`` holds the
rebuilt top to ``eco/release_1_6.sha256``, written from this build; its
cells and places are release 1.2's and 1.3's to the byte. The hand-off
views of this top have not been written.
