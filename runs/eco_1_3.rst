Release 1.3: the lock-line hold in metal alone
==============================================

Release 1.3 makes ``CTRL[13:12]`` (``lock_hold``) select the hold of
``lockn`` (256, 512, 1,024 or 2,048 ``cclk`` cycles), as a metal-only change
on release 1.2's routed top. Release 1.2's RTL and scripts are unchanged. The
change is ``eco/rtl.patch`` and ``eco/bench.patch`` (bench, reference model
and the training model's comment), which ``make eco-source`` applies to a
copy in ``build/eco/src``. The quad does not change. Its release run is
``make signoff`` on a clean clone of commit ``e98b102`` (86
minutes), which rebuilds release 1.2's levels, makes the ECO and signs off the
quad, the 1.2 top and the ECO'd top, then runs the project's checks on both
tops.

Sign-off::

    SIGNOFF PASS vborx_quad: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vborx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vborx_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The clone has no lock folder beside it, so sign-off's lock check reads N/A
there; ``signoff lock`` passes in the project's own checkout. The ECO's
configuration (``signoff/vborx_eco.toml``) includes the top's locked limits
unchanged, takes the patched synthesis as ``files.synth`` for its ``equiv``
check, and freezes the base layers, placement, ports, pins, pin order and
outline against release 1.2's top, with the power layers V7 to M9.

The base
--------

``make eco-base`` checks that the rebuilt top is release 1.2's: its final
DEF, whole and in its ``COMPONENTS`` section, has the SHA-256 sums that
release 1.2's record gives (``eco/base.sha256``). Every later step starts
from that DEF and its database.

The patch
---------

The patched copy is synthesized exactly as the top (``build/eco/synth.v``,
the ECO configuration's ``files.synth``). Registers are matched with release
1.2's netlist by name; internal points are found by simulating both netlists
from the same random states and confirmed by proofs. The derivation found:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - registers
     - change
   * - ``u_link_ctrl.hold_count[10:8]``
     - new: the counter's upper bits
   * - ``u_regs.lock_hold[1:0]``
     - new: the field, on ``aclk``
   * - ``u_link_ctrl.hold_count[7:0]``, ``link_state[1:0]``, ``lockn_driven``
     - next state follows the new hold-done, count >= 256 << field, less 1
   * - ``u_regs.axi_rdata[13:12]``
     - read back the field when ``CTRL`` is read
   * - ``u_crst_reg_sync.stage[1:0]``
     - the register block's view of ``crst_n`` no longer resets with
       ``aresetn``, so that the field can tell a register reset alone

The patch logic was mapped onto the spare types alone, with the routed
top's arrival and required times as constraints and the wires between
spare groups derated by 2.2: 71 gates (23 ``NOR2xp33``, 14 ``INVx1``, 10
``AOI21xp5``, 7 ``NAND2xp5``, 6 ``OAI21xp5``, 6 ``XOR2xp5``, 4 ``AO22x1``, 1
``AOI22xp5``), 5 flops (``SDFHx1``) and 13 existing loads rewired. A mapping
for area alone gave 59 gates and missed setup by about 420 ps on the
estimate.

Spares used
-----------

76 spares in 14 groups (``spare_01`` and ``spare_07`` to ``spare_19``, all
in the dense grid over the register block and link control) hold the patch,
on average 8.0 um and at most 31.5 um from the centroid of the pins that each
one serves. Then 14 spare buffers (7 ``BUFx4``, 7 ``BUFx2``) split the patch's
slow nets (``flow/eco_buffer.tcl``). Every spare used, with its cell, place,
the logic it serves and its distance, is in ``eco_1_3_spares.txt``, which
``make eco-buffer`` writes (``flow/eco_bind.tcl`` and
``flow/eco_buffer.tcl``). 358 spares stay unused at the top.

Clocks and scan
---------------

Each new flop joins a leaf of its own domain's tree, 0.3 to 4.7 um away:
``hold_count[10:8]`` on the ``cclk`` leaves ``clknet_leaf_47__09125_`` and
``clknet_leaf_52__09125_``, ``lock_hold`` on the ``aclk`` leaf
``clknet_leaf_33__09126_``. The two ``cclk`` leaves that clock the
``lockn_in`` synchronizer (``clknet_leaf_45__09125_`` and ``_46_``) were left
out. Hold at every register on those three leaves, flat with sign-off's
parasitics (``make check-leaf-hold``):

.. list-table:: worst hold on the leaves that the patch loads (ps)
   :header-rows: 1

   * - leaf
     - registers
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - ``clknet_leaf_33__09126_`` (aclk)
     - 26
     - +60.6
     - +19.9
     - +60.6
     - +19.9
   * - ``clknet_leaf_47__09125_`` (cclk)
     - 39
     - +47.8
     - +10.8
     - +47.8
     - +10.8
   * - ``clknet_leaf_52__09125_`` (cclk)
     - 37
     - +52.6
     - +16.7
     - +52.6
     - +16.7

The five new registers stay unscanned, their scan pins on their groups' tie
nets, and are listed with their reason in ``eco/unscanned.txt``. Joining
them would mean breaking and rejoining chain wires where the two ``cclk``
chains meet, and release 1.2's test patterns would change. The scan shift
check and the floorplan check both read the list (as the spare flops that
hold them), and the shift passes through all 20 chains. Scan test therefore
does not cover these five registers or the patch logic in front of them.

Routing
-------

Only the patch's nets were routed: 141 (127 bound and 14 made by the buffer
step), on M2 to M7 (M2 45 um, M3 101, M4 427, M5 746, M6 369, M7 400). In a
scratch session from the DEF, every other net's shapes were made special
wires, and the routed nets were spliced back into the patched DEF
(``flow/eco_route.tcl``, ``flow/eco_splice.py``). All 30,960 other nets came
out identical to the base, detailed routing ended with no violation, the
design-rule check of the whole DEF found none, and the route check
(``scripts/check_eco_route.py``) passed; its damaged case (a held wire moved
by a track, a via taken, a wire on M8) fails as it must. The GDS is written
from the patched DEF (``flow/eco_gds.py``), and the quad's GDS is release
1.2's (``strmcmp`` finds no difference).

.. list-table:: sign-off's frozen check on the ECO'd top
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 141, the patch's own nets
   * - kept
     - base layers, placement, ports, pins, pin order, outline, V7, M8, V8
       and M9: 0 changes each

Timing
------

The first routed patch missed setup at SS by 30.1 ps (4 endpoints, from the
field's flop through about 11 spare gates to ``hold_count[4]``) and broke the
slew limit at one spare input (0.325 ns against 0.32), because weak spare
gates drove 6 to 11 fF of patch wire. The buffer step then split the slow
nets with free spare buffers: setup +18.0 ps, the worst slew 0.234 ns.

.. list-table:: worst paths through the patch, flat with sign-off's parasitics (ps)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +18.0, field to ``hold_count[4]``
     - +125.2, ``hold_count[3]`` to ``hold_count[4]`` (SI)
   * - func FF
     - +538.3
     - +48.8, the same
   * - shift SS
     - +8,773.7
     - +125.2, the same
   * - shift FF
     - +9,273.5
     - +48.8, the same

.. list-table:: area and power, release 1.2's top and the ECO'd top
   :header-rows: 1

   * - figure
     - 1.2 top
     - ECO'd top
   * - die, cell area
     - 30,258 um2, 4,181.0 um2
     - the same
   * - cells
     - 27,184
     - 27,184 (90 spares in use, 358 unused)
   * - wire length
     - 351,376 um
     - 352,985 um
   * - setup at SS, hold at FF (sign-off)
     - +42.5 ps, +0.9 ps
     - +18.0 ps, +1.0 ps
   * - power at the bench workload
     - 219.57 mW
     - 219.58 mW
   * - leakage
     - 2.592 mW
     - 2.592 mW
   * - static IR drop
     - 1.54%
     - 1.54%

Both tops' power is from sign-off at the bench workload (run ``workload``),
the ECO'd top on the patched bench, whose field stays at 0 there.

Bench and proof
---------------

The patched bench (``eco/bench.patch``) ends run ``retrain`` with the
hold tests (each setting against its bound after a retrain, a ``crst_n``
pulse and a fall of ``htpdn``, and writes during a count) and extends
``resets`` with the field at 2 (``aresetn`` alone, ``crst_n`` alone, both
apart and both together). The hold tests first stood as a run of their own,
``lockhold``, but sign-off's design check allows twelve runs at most and
counted 13, so they moved into ``retrain``. The bench passes on the patched
RTL, and on release 1.2's RTL those tests and ``resets`` fail as they must. ``make eco-equiv`` proves the netlist of the
patched DEF equal to the patched synthesis before routing, and
``eco-equiv-bad`` finds a damaged register. The runs table of
``tb/README.rst`` is locked at release 1.0 and does not describe the new
tests.

Weaknesses
----------

- Setup through the patch has 18 ps in hand at SS. The buffer step's late
  derate (1.15) and slew threshold (180 ps) were set from one path.
- One buffer went on an existing net (``_09146_``, from
  ``u_arst_sync.u_bypass``), so the reset-to-AXI-ready paths pass a spare;
  sign-off reads them well clear.
- The register block's ``crst_n`` view lost its reset, so events from
  ``cclk`` in the first two ``aclk`` cycles after a register reset are no
  longer dropped (the specification says so).
- The five new registers are not scan-tested.

Not run in release 1.3's clone: ``make handoff`` and ``make handoff-checks``
(the hand-off views are still written from release 1.2's top, whose figures
``signoff/pending`` gives), ``signoff run --release`` and ``make model``.
