Release run 1.1
===============

``make signoff`` on a clean clone of commit ``871c8e1`` (8 threads, build
folder empty at the start, about 47 minutes): synthesis, both levels to GDS
(quad 7 and top 42 came out again, the same in every sign-off figure),
sign-off's whole run on the quad and then the top with ``--record``, the
project's own checks with the hold report, and the floorplan check of the
final layouts. ``make handoff``, ``make handoff-checks`` and ``make
handoff-checks-bad`` followed, then ``signoff run --release`` on each level
with its own output folder. The clone has no lock folder beside it, so
sign-off's lock check reads N/A there; ``signoff lock`` passes in the
project's own checkout.

Sign-off::

    SIGNOFF PASS vborx_quad: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vborx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's checks all passed: scan shift through all 20 chains, the reset
X check, hold-buffer and SLVT shares, clocks, flat timing at SS, TT and FF in
both modes, the hold report and the floorplan check of both final layouts
(58.28% and 51.83%).

.. list-table:: sign-off figures, release 1.0 and 1.1
   :header-rows: 1

   * - figure
     - 1.0 (``d21889c``)
     - 1.1 (``871c8e1``)
   * - top die
     - 30,345 um2
     - 30,258 um2 (101.14 x 299.16 um)
   * - quad die
     - 2,976 um2
     - 2,976 um2
   * - top setup, SS
     - +4.1 ps
     - +17.7 ps (SRAM read data of lane 0, an estimate)
   * - top hold
     - +11.9 ps
     - +1.8 ps (``lockn_in`` into its synchronizer, scan shift, FF)
   * - quad setup, hold
     - +97.7, +9.0 ps
     - +97.8, +8.0 ps
   * - top hold buffers
     - 3,091 (256.8 um2, 5.86%), 2,327 needed by no mode
     - 627 (51.3 um2, 1.23%), 41 needed by no mode
   * - quad hold buffers
     - 394 (30.2 um2, 1.90%), 82 needed by no mode
     - 313 (22.9 um2, 1.45%), 12 needed by no mode
   * - power at the bench workload
     - quad 4.29 mW, top 220.4 mW
     - quad 4.25 mW, top 219.5 mW
   * - static IR drop
     - 0.11%, 1.53%
     - 0.11%, 1.53%
   * - flat shift insertion and skew, SS
     - 504 ps, 81 ps
     - 525 ps, 90 ps
   * - global-route overflow at the top
     - 5 tracks on 4 gcell edges
     - 2 tracks on 2 gcell edges

The hold buffers by class, before and after, are in
`<hold_recovery.rst>`_.

Power
-----

The top's power fell by 0.9 mW and the quad's by 0.04 mW. Sign-off's power
check writes each instance's power: the cells named by the hold repair drew
0.148 mW at the top of release 1.1 and 0.0026 mW in its quad. For release
1.0 the same check was run alone (``--only power``) on a rebuild of
``d21889c`` (``make layout`` in a checkout of that commit, which came out
with the 3,091 hold buffers of its release run): its hold cells drew
0.679 mW at the top and 0.028 mW in the quad. Release 1.0 stays buildable
from its commit. That run's total read
203.2 mW against 220.4 in the release run, all of it in the macros' part
(190.1 mW), so only the instance figures are compared: the hold buffers'
removal accounts for 0.53 mW of the top's 0.9 mW and 0.025 mW of the
quad's 0.04 mW. The rest of the top's drop is mostly switching in the
clock trees.

Hand-off
--------

``make handoff`` wrote every view. ``make handoff-checks``: the LEF pins and
the netlist ports pass at both levels, and ``make handoff-checks-bad`` passes
(each check fails on its damaged view); ``make handoff-timing`` passes 60 of
64 figures and fails 4, all at quad 0 or quad 3::

    FAIL func-SS     setup into u_quad0  abstract    253.4  flat     57.8  difference +195.7 ps (within 30)
    FAIL shift-SS    hold  into u_quad0  abstract    285.4  flat    332.9  difference  -47.5 ps (within 10)
    FAIL shift-SS    hold  into u_quad3  abstract    149.1  flat    161.3  difference  -12.3 ps (within 10)
    FAIL shift-FF    hold  into u_quad0  abstract    145.1  flat    165.1  difference  -20.1 ps (within 10)

The function figure is the top's ``scan_in`` path into quad 0, which the top
bounds by a maximum delay that ignores clock latency; a timing model states
setup from the clock pin, so it counts the quad's own 250 ps of clock
insertion as credit there. The shift figures are hold into the handshake
inputs (``cfg_data``), with over 140 ps in hand. At quad 0 the view's check
at ``cfg_data[10]`` is 182.7 ps at SS, where the flat path through the
quad's input buffer and hold cell to ``u_config.commas_minus1[2]`` needs
167.1 ps from the pin. The quad alone times the same single endpoint from ``cfg_data[10]`` in
shift and with the mode left free, so the difference does not come from the
mode; its cause was not found. Three constructions of the quad's views were tried: from the functional
constraints (release 1.0, which failed every shift figure for want of these
checks), with the mode left free (these 60 of 64), and the same with
function's setup bounds on the handshake and scan inputs (the views came
out the same, byte for byte). Both figures
stay on the pending list; the chip should time these two crossings flat.

``signoff run --release`` on each level, in the same clone, each with its
own output folder (``-j 4`` and ``-j 6``, side by side, 32 minutes)::

    SIGNOFF PASS vborx_quad: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vborx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

CI (``.ci/run`` on a clean clone of ``871c8e1`` with an empty HOME) passed
in 28 minutes, beside the release run's hand-off steps.
