Design review
=============

The plan was reviewed against the requirements before design work started.
The reviewers worked concrete cases through it by arithmetic and with figures
from the ASAP7 kit, and reported only faults they could show. A second set of
cases, found by reading the plan, came later (C1 to C4). Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Bench runs are named by their ``+test=`` argument. The
changes to test mode and the scan clock made during hold closure were
reviewed the same way (T1 to T4), and so was the plan for spare cells and
the metal-only change of release 1.3 (E1 to E5), the plan for the
functional closure of release 1.4 (F1 to F5), the plan for the 1.1 GHz
speed grade (G1 to G5), and the grade's trial as landed in release 1.5,
before its layout (H1 to H7).

.. list-table::
   :header-rows: 1
   :widths: 5 33 12 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a small quad the sizing rule picks 5 lanes: lane numbers collide,
       the AFE bus has no inputs for lane 4, five SRAMs don't fit two columns
       of two, and 20 lanes at 4.0 Gbps fill the output exactly. 16 lanes in
       3-byte mode at 4.0 Gbps give 2.13 pixels a cycle.
     - blocks sign-off if chosen
     - Lane ``L*q + k``, 16 samples a lane, widths and SRAM count from
       ``LANES_PER_QUAD``, SRAM arrangement redrawn for the count, and the
       rate rule of at most 1.9 pixels a cycle with its supported
       combinations (interface, "Throughput").
     - bench ``bpp3``, ``bpp5`` and ``workload`` at the chosen count; the
       cell counts in runs/
   * - R2
     - SRAM write hold at FF: 37 to 47 ps of clock-to-output against 50 ps
       of hold, 10 ps uncertainty and about 20 ps of OCV; a clock advance
       shrinks at FF, leaving about 1,250 pins short by 9 to 44 ps.
     - costs the top's hold-buffer target
     - Both SRAM ports on the falling edge through an inverter in
       ``vborx_lane_ram``, so paths into and out of the macro are half-cycle
       paths with about 500 ps of hold margin.
     - placed hold at FF on the SRAM pins (+441 ps at the first
       placement); ``make check-cell-share`` for the hold-buffer share
   * - R3
     - Every SRAM pin is on its west edge (M4); two R0 columns put the east
       column's pins against the back of the west column.
     - blocks sign-off
     - Back-to-back columns, R0 west and MY east, each pin edge facing a
       channel that holds its read slices; wires over the macros on M5 to M7.
     - ``scripts/check_floorplan.tcl`` (macro orientation, pin channels),
       run in CI with a damaged case; global route with no overflow at the
       SRAMs
   * - R4
     - At 1.485 Gbps the Gray pointer announced a word one ``qclk`` edge
       before the SRAM wrote it, so the read side returned the old word.
     - blocks function at low rates
     - The Gray pointer is loaded one stage after the word is presented; the
       lowest rate is 1.0 Gbps.
     - bench ``lowrate`` (1.0 Gbps)
   * - R5
     - ``qrst0_n`` alone with both pointers at 45: the Gray pointer changes
       five bits at once, the synchronizer can capture 47, and two stale
       words are read; the mirror case for ``crst_n``.
     - blocks sign-off
     - The write-side reset reaches the read slices (synchronized), the lane
       is down while either side is in reset, and the read pointer is
       reloaded from the stable synchronized write pointer before the lane
       realigns.
     - bench ``resets`` (each reset alone in mid-traffic, an access in the
       first cycle after it)
   * - R6
     - Toggle handshake: a quad reset after an even number of transfers
       leaves the quad on defaults while the registers show written values;
       a write to a quad whose clock stopped hangs the B channel.
     - wrong result, bus hang
     - AXI writes never wait on a quad; a quad asks for its whole
       configuration when it leaves reset; the register side resends after
       its own reset and every change and drops transfers to a quad in reset;
       reads return the last snapshot with its age.
     - bench ``cfgreset`` (even and odd transfer counts, ``aresetn`` alone),
       ``axi`` (write with a stopped ``qclk``)
   * - R7
     - A corrupted marker on lane 15 parks the other lanes while writes fill
       the buffers; release comes a lap off. Lock loss during alignment never
       releases.
     - data loss, training hang
     - The stall times out (words behind the marker, or 1024 cycles), flushes,
       counts an alignment error and restarts; once aligned, markers are
       checked to arrive in one group.
     - bench ``marker``, ``retrain``; the deskew model (model checking)
   * - R8
     - The asynchronous crossing rule on aclk and cclk hid a 65 ps hold miss
       at FF.
     - hides hold misses
     - ``aclk`` is a generated clock of ``cclk`` and their paths are timed
       normally; the crossing exception is only on asynchronous crossings.
     - sign-off's exceptions and slack items; ``make check-flat-timing``
       (aclk and cclk paths at FF shown on their own)
   * - R9
     - With ``tclk`` from the south, shift insertion to quad 0 reached 610 to
       720 ps and skew across ``tclk`` 145 to 255 ps.
     - blocks the insertion and skew targets
     - ``tclk`` at mid height on the west edge, a trunk matched in delay to
       all seven root muxes, one common insertion below every root.
     - ``make check-clocks`` in shift mode. The first clock tree missed at
       the top (skew 97 ps against 80 at SS). Closed by the release 1.0 run
       (``make signoff`` on commit ``d21889c``, runs/release.rst): shift
       skew 28 ps at the top and 81 ps flat against 100, insertion 504 ps
       flat against 600, all at SS
   * - R10
     - Falling-edge sample capture: hold slack at SS is about
       531 - 1.05 L ps for insertion L, failing above about 505 ps, which the
       600 ps allowance permits.
     - risk
     - The capture flops' insertion from the ``qclk`` pin is held between
       100 and 430 ps at every corner.
     - ``make check-clocks`` (capture flops at 225 to 266 ps after the first
       quad tree); the quad's input hold at SS, TT and FF
   * - R11
     - If the 450 ps output delay counted from the ``cclk`` pin, the output
       registers' insertion would be capped near 365 ps.
     - risk
     - Every budget but the AFE samples counts from the mean clock arrival
       at the port registers.
     - sign-off's sdc, clocks and slack items on the ``pix_`` ports
   * - C1
     - A quad reset asserting asynchronously into synchronous-reset cclk
       logic that keeps running: some pointer and stall bits see it, others
       don't, and some go metastable. The same between ``aclk`` and ``cclk``.
     - wrong state after a reset
     - A reset reaches another running domain only through a synchronizer,
       on both edges. The synchronized write pointer has two further cclk
       stages, so the lane-down signal always arrives first.
     - bench ``resets``; sign-off's crossings check
   * - C2
     - Which lock drives ``lockn`` low was open; after word lock it
       deadlocks, because the transmitter sends commas only once LOCKN is
       low.
     - training deadlock
     - ``lockn`` goes low when every lane has bit lock; the transmitter
       models send no comma before LOCKN is low.
     - training model and its variant ``lockn_after_word_lock``, which
       deadlocks; every bench run's start-up, whose transmitter sends D10.2
       until LOCKN is low
   * - C3
     - With no minimum marker spacing, a lane one marker period early aligns
       a period off, and the in-group check never notices.
     - wrong pixels
     - Markers at least 48 pixels apart, skew at most 8 pixels, and a stall
       that ends in an alignment error once a stalled lane holds more than
       16 words behind its marker, which scales with rate and byte mode.
     - bench ``marker`` (extra markers on one lane must never align it a
       period off); the deskew model's variant ``behind_limit``
   * - C4
     - Half-cycle paths depend on a duty cycle that was not specified: at
       45% high time the SRAM write data and read address lose 50 ps.
     - silent data errors
     - ``qclk`` and ``cclk`` duty cycle 45 to 55% at the pins; the half-cycle
       paths are timed with 50 ps of extra uncertainty between opposite
       edges.
     - constraints (both modes) and sign-off's slack
   * - T1
     - The shift constraints took no hold check through the quads' crossing
       outputs, since their receivers take SI in shift. The same D-pin check
       is the only hold check a capture cycle gets: at FF the ``wr_gray``
       synchronizers of quad 0 missed it by up to 13.2 ps (23 endpoints) in
       flat timing of top 26.
     - costs scan test quality (those flops would need masking in capture)
     - The exception is gone and the shift ECO repairs these paths (top 27:
       hold buffers 3.43% to 5.86% of the top's cell area).
     - sign-off's shift hold; ``make check-flat-timing``
   * - T2
     - The floorplan check of that exception's premise counted any pin of a
       scan flop, skipped macro pins and ports, and stopped silently after
       eight cells, so an SRAM or SI pin behind a quad output would pass.
     - minor
     - The check was made strict, then removed with the exception it
       supported.
     - none needed
   * - T3
     - The shift ECO's hold buffers on the frame-memory inputs (one a BUFx2
       driving 16 fF through 116 ps) took about 160 ps of their functional
       setup, which no flow step checks after the shift ECO.
     - minor (setup still +109.5 ps at SS)
     - None yet; sign-off's functional slack is the check. The run record
       gives the figure.
     - sign-off slack; runs, closure record
   * - T4
     - The stated reason for holding the reset pins in shift, that a pulse
       would clear the chains, is wrong: the resets are synchronous and act
       through the scan flops' D side, which shift does not sample.
     - minor
     - The interface document and the shift constraints give the right
       reason: the reset nets are constant in shift and take no hold
       repair.
     - the scan shift simulation (resets held high)
   * - E1
     - Spare flops made after global placement exist before the scan
       stitch, which takes every scan flop and stops on one with no clock
       of a chain. Made after it, an unused scan-type spare fails the scan
       shift check's flop count, the floorplan check's rule that every scan
       flop is on a chain, and the clock check's sinks.
     - blocks release 1.2
     - Spares are created after the stitch, and each of those checks tells
       an unused spare by its tied clock and inputs and open outputs, not
       by its name, so a spare put to use is checked like any other cell.
     - release 1.2's checks, and their damaged cases, in which a working
       flop has lost its clock
   * - E2
     - A dont_touch spare flop stops the tree builder.
     - blocks release 1.2
     - Spare gates and tie cells are dont_touch. Spare flops are not; their
       clock pins are tied and on no clock net.
     - the release 1.2 top and quad through the tree stage and sign-off
   * - E3
     - The router's incremental mode moves neighbouring wires and clock
       trunks whatever their wire type. The patch lands beside the
       ``lockn_in`` synchronizer, whose shift hold at FF was +1.8 ps in
       release 1.1, so a moved leaf or added load can fail hold outside the
       patch.
     - blocks sign-off of release 1.3
     - Every other net's wires are held while only the patch's nets are
       routed, new flops avoid that synchronizer's clock leaves, and hold
       is read at every endpoint of a leaf that the patch loads.
     - the ECO's sign-off (``frozen``: ``nets_rerouted`` against the
       patch's nets) and its record
   * - E4
     - Software sets a 1,024-cycle hold for a slow transmitter, then pulses
       ``aresetn`` alone while the link is up: ``htpdn`` rises, the field
       would return to 0, and the hold after the fall of ``htpdn`` would be
       256 cycles, the training model's counterexample ``hold_after_htpdn``
       again.
     - wrong function
     - The field is kept across ``aresetn`` alone and ``crst_n`` alone and
       clears only when both are asserted together.
     - release 1.3's bench (``eco/bench.patch``): run ``resets`` with the
       field at 2 (``aresetn`` alone, ``crst_n`` alone, both together), and
       the hold tests at the end of run ``retrain``
   * - E5
     - The floorplan check holds the chains on one clock within one flop of
       each other. New flops left unscanned fail the chain checks, and
       joining them needs a restitch where the two ``cclk`` chains meet.
     - blocks release 1.3
     - New flops are listed as unscanned, with their reason, in a list that
       the scan shift check and the floorplan check both read.
     - the scan shift check through all 20 chains on the ECO'd top
   * - F1
     - The bench already has twelve runs, the most that sign-off's design
       check allows, and ``make bench`` takes one ``+test=`` word a run.
       Failing seeds added as runs (``cfgreset +seed=4``) give fourteen and
       an unknown run name.
     - blocks release 1.4
     - The seed regression is a make target of its own outside CI, with its
       seed list. A run that failed at some seed is made to reach the same
       case at CI's seed.
     - ``make regression`` (runs/regression_1_4.rst), sign-off's design and
       bench checks in CI
   * - F2
     - A test that shows a fault of the RTL, put into the base bench, fails
       the base configurations, which run releases 1.2 and 1.3's RTL. A
       base bench edit near a context line of ``eco/bench.patch`` stops
       ``make eco-source``, which CI did not run.
     - blocks release 1.4
     - Tests that the released RTL passes go into the base bench, tests that
       only a fixed RTL passes into the fix's own patch. CI runs
       ``make eco-source`` and the patched copy's bench.
     - CI (``ci-eco-function``) on every landing
   * - F3
     - ``make eco-base`` holds release 1.2's checksums alone, and checksums
       taken in a rebuild after script changes certify whatever that
       rebuild made. Folding the ECO scripts' helpers could change which
       spares the rebuild picks.
     - misleading sign-off
     - Release 1.3's checksums come from a clean build of its commit before
       any script changed (``eco/release_1_3.sha256``) and are checked
       before anything starts from that layout. The helpers were folded
       only after the rebuild kept those checksums.
     - ``make eco-release-check`` and its damaged case (release 1.2's top)
   * - F4
     - ``make handoff`` read the base top's database, netlist, GDS and
       parasitics, and the view checks compare the views with each other.
       Since the ECO kept ports, pins and pin order, every check passes on
       release 1.2's views.
     - misleading sign-off
     - The top's views come from the ECO's routed DEF and GDS and its
       configuration's extraction, and a check ties each view to the
       released layout, with the netlist proved equal to the patched
       synthesis.
     - ``make handoff-release`` and ``make handoff-release-bad`` (release
       1.2's views)
   * - F5
     - ``LANE_ERRORS`` comes from the quads, so a reset fault may need a
       change inside the quad. The unscanned list is read only at the top,
       and a used spare flop in the quad would fail its chain rule.
     - blocks a change inside the quad
     - A quad change gets its own unscanned list and checks target with a
       damaged case before it is tried. Release 1.4 found no fault of the
       RTL, so no change inside the quad was made, and the quad's checks
       still read no unscanned list. A later change inside the quad must
       add it first.
     - the seed regression and the bench tests of release 1.4, which found
       no fault of the RTL (runs/regression_1_4.rst)
   * - G1
     - The model's and the bench's lane-rate ceilings stop at 4.0 Gbps
       whatever ``cclk`` is, and ``+period_ns`` sets only ``cclk``. At
       0.909 ns every run clocks the quads at 1000 or 1001 ps, so sign-off's
       bench check fails on a design file with the grade's ``qclk``, and the
       quad's power check on one with 1.0 ns.
     - blocks sign-off of the grade
     - The ceiling comes from the part's ``cclk`` (4.0 Gbps at 1.0 ns, 4.4
       Gbps at 0.909 ns), and every run at 1.0 ns draws the stimulus that it
       drew before.
     - every run at ``+period_ns=0.909`` and 1.0 on release 1.3's copy and
       the grade's in ``make regression`` (runs/regression_1_5.rst), with
       the runs' stimulus digests at 1.0 ns compared with release 1.4's
       bench; sign-off's design and bench checks on ``vborx_quad_g11`` and
       ``vborx_g11`` in CI
   * - G2
     - The routed 1.0 GHz tops used 113 to 151 ps of the read data's 155 ps
       half cycle; at 0.909 ns it is 45.5 ps shorter (-41 to -3 ps). An
       earlier read-clock tap takes its gain from the read address, which
       has about 14.5 ps at 0.909 ns. The budget and the window used two
       duty-cycle terms.
     - costs the grade's setup
     - The tap is not the remedy. The grade's RTL patch moves the read port
       to the rising edge of ``cclk`` and feeds it the slice's next address
       and enable: read data and address become whole-cycle paths, no
       latency changes and the 4-cycle marker bound holds. Every half-cycle
       figure uses the constraints' 50 ps term.
     - the grade's placed and routed read-data slack at SS
       (runs/g11_place.rst), ``make g11-prove``, and the bench's marker
       runs at both periods on the grade's copy
   * - G3
     - Release 1.2's quad is at 58.68% against the 59% ceiling, which leaves
       8.8 um2 at the fixed outline, about 115 hold buffers, while its hold
       buffers moved between 394 and 298 across layouts of the same RTL.
     - costs the utilization target
     - The grade's quad synthesis is bounded by release 1.2's netlist area
       and closes with threshold-voltage swaps and skew first; only then may
       the quad grow, up to the locked 3,000 um2, with the top's outline and
       pins kept.
     - runs/g11_place.rst: the quad synthesized within release 1.2's
       netlist area, and its trial route at the 1.0 GHz outline inside the
       band; the floorplan check on the grade's final layouts follows with
       its closure
   * - G4
     - Every asynchronous bound and crossing is a literal 1000 ps, which
       passes the locked longest bound at 0.909 ns, while a Gray pointer
       that steps every 909 ps can then have two steps in flight.
     - wrong result
     - The grade has constraint files of its own, whose periods and bounds
       (the shorter period of the two clocks joined) come from one table
       that the 1.0 GHz files read too, and each grade configuration has a
       goal on its longest bound of at most 0.909 ns.
     - sign-off's ``sdc`` and ``exceptions`` checks and the
       ``max_delays_ns`` goal on both grade configurations; the 1.0 GHz
       files' ``write_sdc`` output unchanged and release 1.3's checksums on
       a rebuild
   * - G5
     - ``signoff run --release`` allows nothing open, so it cannot pass for a
       configuration that keeps a pending miss, and a record that asks it of
       every configuration misleads.
     - misleading record
     - ``--release`` is asked of every configuration with no open row; one
       with open rows records its ``--release`` result, and the README says
       that it is not signed off.
     - the release record of 1.5 (runs/release_1_5.rst)
   * - H1
     - The read address loses 74 ps to the read clocks' taps above the
       tree's leaves (+66.6 ps routed), while its same-edge hold at FF read
       only +11.6 ps with ideal clocks, and the tap depth was chosen from
       neither figure.
     - costs the grade's setup or hold
     - The tap depth is chosen from both figures at SS and FF. It stays at
       one level below the ``cclk`` root: the read clock arrives after the
       launching register at FF and before it at SS, and a deeper tap would
       take the hold at FF to nothing for setup that is met.
     - the closure run: read address +86.5 ps setup at SS and +18.1 ps hold
       at FF, propagated clocks (runs/g11_closure.rst)
   * - H2
     - The top's routed shift repair put 139 hold buffers in (release 1.2:
       44), worst at the LOCKN input synchronizer, with no cause found.
     - costs area and hold margin
     - The scan trunk is aimed from the grade's own routed excess (``aclk``
       6 ps, ``mclk`` 15 ps, where the 1.0 GHz part aims ``aclk`` 40 ps),
       and its tolerance is half the delay step measured on the grade's
       legs (15 ps), where 12 ps put the ``cclk`` leg 17 ps late.
     - ``make g11-top-clock-excess`` on the first pass, and the hold
       buffers by stage of each run: 139 to 2 at the routed shift repair
       (runs/g11_closure.rst)
   * - H3
     - The top's final utilization is 51.00%, on the band's floor, its
       spare grid fell from 32 groups to 27 unseen, and the placed check
       carries the 1.0 GHz growth of 3.2% where the grade grew 1.0%.
     - wrong result in the floorplan check
     - The top's dense spare pitch is 8 um (30 groups, 1.02%), the quads
       are six sites wider (2,997 um2, under the locked 3,000) with the
       top's pins held, and the grade's placed check uses its own growth
       (1.3%). No cell was added for the figure.
     - the floorplan check on the closure run: top 51.46%, quad 57.21%
       (runs/g11_closure.rst)
   * - H4
     - The top's pins were held to release 1.2's by a one-off comparison,
       and the pin script moves 445 of them with the quad's width.
     - breaks the chip floorplan's reuse
     - The grade's floorplan puts every pin at release 1.2's place from a
       committed pin table, and a committed check compares every pin's
       name, layer, shape, place and status with it.
     - ``make check-pins`` in ``g11-check-top`` and ``g11-top-final``,
       ``make check-pins-bad`` (a pin moved by 0.054 um, one on another
       layer, one left PLACED, an unread statement), and the hand-off's
       LEF comparison with the 1.0 GHz top's LEF
   * - H5
     - The ``marker`` fix of release 1.5 moved the extra markers earlier,
       so no run draws a flush that passes over some lanes' copy of the
       next block's marker, which the specification allows.
     - gap in the bench
     - The bench is locked for the grade, so the README lists the gap as a
       weakness.
     - none; listed in the README
   * - H6
     - The project's checks read the 1.0 GHz constraint files and capture
       window, so flat timing on the grade's layouts times ``qclk``,
       ``cclk`` and the crossing bounds at 1000 ps and the capture check
       passes an insertion of 385 to 430 ps.
     - wrong result in the checks
     - The checks take the grade's constraint files and capture window from
       the grade table, judge the capture window flat from the top's
       ``qclk`` pins, and fail a session whose constraints are not the
       grade's.
     - ``make g11-checks``, and ``make g11-checks-bad`` with a capture
       insertion between the two ceilings and a path that passes at
       1000 ps and misses at 909 ps, each failing only at the grade; on the
       first pass it found the flat ``scan_in[0]`` miss (runs/g11_closure.rst)
   * - H7
     - The specification's grade section compares the quad's FF insertion
       with the capture window's floor, while the floor binds at SS and the
       limit that moved is the ceiling (385.2 ps against flat insertions up
       to 338 ps at SS on release 1.2's layout).
     - misleading specification
     - The specification names the ceiling as the grade's binding limit.
     - the flat capture insertion at SS, TT and FF against both ends in
       runs/g11_closure.rst (first pass: 323.3 to 376.3 ps at SS)
