Closure: quads 5 and 6, tops 15 to 27
=====================================

Each layout was built with ``make quad-final quad-abstract`` or ``make
top-final`` (8 threads, 2 minutes for the quad and 3 to 5 for the top) and
judged by the project's checks and ``signoff run signoff/vborx.toml --only
slack,electrical,clocks,ir,parasitics`` where a row gives sign-off figures.
Hold-buffer shares are ``make check-cell-share`` on the final DEF, clock
figures ``make check-clocks`` with that run's parasitics.

Quad outline
------------

The locked limits now hold the quad's die to 3,000 um2 (quad 4: 3,083 um2 at
56.3%). The quad's height is set by the two SRAM rows of its band, so only
its width could shrink. Quad 4's floorplan had sized the core with a 10%
growth allowance from the netlist, where the layout grew 7.6% (1,477 um2 with
scan twins to 1,589 um2 with taps).

.. list-table::
   :header-rows: 1

   * - run
     - growth allowance
     - die (um)
     - final utilization
   * - quad 4
     - 10%
     - 48.38 x 63.72 (3,083 um2)
     - 55.8%
   * - quad 5
     - 5%
     - 46.28 x 63.72 (2,949 um2)
     - 59.02%, over the point allowed
   * - quad 6
     - 6%
     - 46.71 x 63.72 (2,976 um2)
     - 58.63%

From global and from detailed placement quad 6 grew 3.2% to the final layout
(56.80% placed), which the floorplan check now uses for placed layouts. The
quad's hold buffers fell from 2.02% to 1.90% of its cell area with the reset
pin held in shift. Quad 6's whole sign-off (``-j 4``) passed every check but
two: ``crossings``, on the shift-mode reset entry that no longer matched
anything once the reset pin was held (removed), and ``record``, on the new
outline::

    fail core_area_um2: 2742.5, recorded as 2845.6 (within 56.9)
    fail die_area_um2: 2976.4, recorded as 3083 (within 61.7)

Top hold buffers
----------------

Top 14 held 10.74% of its cell area in hold buffers. Its record put 3,005 of
them on the reset inputs, but the tops here show that the reset pins were the
smaller part. We classified every hold buffer of top 15 by the pin it finally
drives::

    HOLD BUFFERS 6389
    C 3552 SDFHx1/D g_quad_link[*]
    C  523 SDFHx1/D u_rx_core
    C  375 SDFHx1/D u_fm_pipe
    C  356 SDFHx1/SI u_rx_core

Most sat on the D pins of the snapshot registers and synchronizers behind the
quads' status, pointer and lock outputs. In function these are asynchronous
crossings with no hold check. In shift every clock is tclk, so they become
ordinary paths, and the shift repair buffered them, although a scan flop
takes SI while scan_en is 1 and its D pin is not sampled. The shift-mode
ECO's 12 ps margin, kept for the reset synchronizers, buffered all of them
again after routing (2,901 buffers in top 15).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers
     - share
     - final utilization
   * - top 15
     - reset pins held at 1 in shift; M6 straps over the SRAMs at 4.32 um;
       quad 6
     - 6,403
     - 11.42%
     - 56.09%
   * - top 16
     - shift margins 4 ps at the tree and in the ECO; growth allowance
       38%
     - 5,594
     - 10.41%
     - 53.95%
   * - top 17
     - no shift hold from the quads' crossing outputs, written with
       ``-from`` (matched nothing: a block's output pin is not a
       startpoint)
     - 4,555
     - 8.64%
     - 53.46%
   * - top 18
     - the same with ``-through``; AFE port buffers fenced in the strip
     - 2,257
     - 4.36%
     - 52.34%
   * - top 21
     - quad models with wire delay (below)
     - 1,812
     - 3.58%
     - 52.15%
   * - top 24
     - scan trunk matched at the sinks; no shift hold from the frame-memory
       inputs
     - 1,423
     - 2.82%
     - 51.96%
   * - top 25
     - SRAM read clocks tapped three levels up; routing reserve 10%
     - 1,593
     - 3.19%
     - 51.94%
   * - top 26
     - frame-memory inputs repaired in the ECO with the ports' margin
       (below)
     - 1,741
     - 3.43%
     - 52.09%
   * - top 27
     - hold checked again through the quads' crossing outputs in shift
       (below)
     - 3,091
     - 5.86%
     - 52.72%

The floorplan check now proves the premise of the exception on every layout:
the 1,296 flops behind the quads' crossing outputs and the frame-memory
inputs are scan flops whose SE pin scan_en drives through buffers alone. It
fails on a top whose snapshot flop has its enable cut.

Of top 22's remaining hold buffers, 743 sit on the AFE inputs into the
quads, whose hold has over 300 ps in hand at every corner. They are put in
by the timing repair after global routing, whose session loads both corners;
their cause is not found yet.

Quad models
-----------

The hand-off check that times the top on the quad's Liberty against flat
timing failed on top 18: hold into the quads read 24 to 26 ps better on the
models than flat. The abstract session extracted the quad's wires, but the
timer sees an extraction only once it is written and read back as SPEF, so
the models had no wire delay. With the SPEF read back (top 21 onward) the
quad's insertion in its model fell from 368 to 342 ps.

Scan clock trunk
----------------

Top 18 reached the quads' capture flops 618.6 ps after the tclk pin at SS,
and spread its shift sinks over 116.4 ps (limits 600 and 100). Each leg of
the trunk read, on the routed top::

    LEG qclk1 B1=236.5 scan_trunk_root:48.9 scan_trunk_delay:88.4 ... scan_trunk_delay:236.4
    LEG cclk  B1=224.9 scan_trunk_root:48.9 scan_trunk14630:92.3 scan_trunk_delay:124.5 ... 224.8

Every leg carried five to seven delay cells. The trunk builder took its
target, the latest leg, afresh in each round, so a padded leg that overshot
became the new latest and the others were padded again: the trunk climbed
from the 135 ps of its slowest leg as built to 230 ps. With the target fixed
before any delay went in (top 22), the legs came to 132 to 144 ps.

The quads then trailed the top's registers by about 75 ps in shift, because
the qclk pins stand beside their muxes while aclk and mclk come from pins up
to 140 um from theirs, so less of their insertion lies below the mux. Top 23
aims each leg at the sinks: its target allows for the mean latency below its
mux.

.. list-table:: flat, scan shift, SS
   :header-rows: 1

   * - run
     - insertion (ps, at most 600)
     - skew (ps, at most 100)
   * - top 18
     - 618.6
     - 116.4
   * - top 22
     - 501.8
     - 119.2
   * - top 23
     - 500.9
     - 98.4
   * - top 24
     - 500.5
     - 98.3
   * - top 25
     - 502.7
     - 81.4
   * - top 26
     - 504.2
     - 82.3

In top 24 the skew passed by under 2 ps: the estimate of the quads' latency
below their muxes comes from the quad's model, which reads about 20 ps under
the routed figure, so the top's registers still arrived first. With the
read clocks tapped higher (top 25) the top's earliest registers came 19 ps
later and the skew fell to 81 ps.

Top 23 missed shift hold at FF by 9.1 ps on 108 frame-memory inputs
(``fm_rdata_in[13]`` into ``u_fm_pipe.u_north.q[13]``), since the mclk leg
now arrives later. Those inputs reach only D pins of scan flops, so top 24
took no shift hold check from them, as for the quads' outputs. CI's early
sign-off of the top then failed::

    FAIL  constrained  11 of 12 items passed, 129 s
            fail port_hold: 144 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): fm_rdata_in[0], ...

A clocked port keeps its hold check in sign-off, so the exception went
again. Sign-off reads hold at these inputs about 13 ps worse at FF than the
shift ECO's session, as it does at the synchronizers' inputs, so top 26
gives them the same 12 ps port margin in the ECO (``ECO_HOLD_PORTS``). Their
functional setup has 277 ps in hand at SS, so the buffers cost nothing
there. Top 26 passes slack, constrained, exceptions, sdc and electrical.

Global routing
--------------

Thinning the M6 straps over the SRAMs to a 4.32 um pitch (top 15) took the
top's global-route overflow from 154 tracks to 10 to 16, each a single track
on a gcell edge with free tracks, at the pin edges of the quads and of the
first SRAM column. Top 19 gave the router 100 rounds of rip-up in place of
30 and came out identical. Top 20 lowered the routing reserve to 10%, but
the capacity script is read into the database at the floorplan, so that run
changed nothing either; the make include now keys the floorplan on it. Top
25 took the 10% reserve and ended 5 tracks over on 4 edges. Detailed routing
left no violation in any of these runs, and the overflow stays on the
pending list.

Setup margin
------------

Every top here meets setup, but the worst slack at SS fell from +18.6 ps
(top 14) to +3.2 to +8.3 ps. On top 24, within 60 ps of failing at SS in
function, there are two classes of endpoint and no other:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints within 60 ps
     - worst (ps, own session)
   * - SRAM read data into the read slices' word registers
     - 185
     - -0.3 (sign-off +6.0)
   * - AFE inputs into the quads
     - 48
     - +16.8

The read path runs from the SRAM's read clock, tapped two levels above the
cclk leaves, through the SRAM's typical-only clock-to-output with its 10%
derate, so its slack is an estimate. No hold buffer lies on it, so the hold
fixes did not spend this margin; the tap did. The read address and enable
into the SRAMs kept over 60 ps, so top 25 taps the read clocks three levels
up, and its worst setup moved to the AFE inputs at +20.6 ps. In top 26 the
read clock of lane 18 landed on the root buffer of the cclk tree, whose
slow edge (104 ps of slew at its 22 loads) took the read path back to
+4.1 ps.

.. list-table:: sign-off, ``--only slack,electrical,clocks,ir,parasitics``
   :header-rows: 1

   * - run
     - setup SS (ps)
     - hold (ps)
     - drop VDD / VSS
   * - top 18
     - +8.3
     - +12.0
     - 1.50% / 1.53%
   * - top 22
     - +3.2
     - +7.7
     - 1.50% / 1.53%
   * - top 23
     - +5.2
     - -9.1 (shift, FF)
     - 1.50% / 1.53%
   * - top 24
     - +6.0
     - +11.7
     - 1.50% / 1.53%
   * - top 25
     - +20.6
     - +12.1
     -
   * - top 26
     - +4.1
     - +12.0
     -

The drop rose from 1.20% (top 14) to 1.53% with the thinner M6 straps over
the SRAMs, under the top's 2.2%.

Review of the test-mode changes
-------------------------------

A review of these changes (``doc/design_review.rst``, T1 to T4) worked a
capture cycle through top 26: with scan_en at 0, quad 0's ``wr_gray``
synchronizers missed hold at FF by up to 13.2 ps (23 endpoints, flat
timing), and the shift exception through the quads' outputs had removed the
only check that would see it. With the trunk matched at the sinks that
exception was no longer worth its 1,350 buffers' saving, so top 27 drops it
and lets the shift ECO repair those paths.

.. list-table::
   :header-rows: 1

   * - figure
     - top 26
     - top 27
   * - hold buffers (share)
     - 1,741 (3.43%)
     - 3,091 (5.86%)
   * - final utilization
     - 52.09%
     - 52.72%
   * - sign-off setup, SS (ps)
     - +4.1
     - +4.1
   * - sign-off hold (ps)
     - +12.0
     - +11.9
   * - flat shift skew at SS (ps)
     - 82.3
     - 81.0

The hold report of the release run classes 1,039 of top 27's hold buffers,
on paths out of the quads, as needed by no mode: the top's shift repair
times the quads on their functional views, which read hold out of the quads
in shift 15 to 84 ps worse than flat timing (``make handoff-timing``).
