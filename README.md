# Rovereto-VBORX

Rovereto-VBORX is the receive link layer of a V-by-One HS input for a 4K
120 Hz timing controller, in ASAP7 at 1.0 GHz. Each lane's 4x-oversampled
samples are turned into bits by a phase picker, cut into 10-bit symbols,
decoded (8b/10b), descrambled and packed into pixels, buffered in the lane's
own two-clock SRAM, deskewed on markers, and sent on as two pixels per core
clock cycle. A 144-bit frame-memory read bus passes through on its own clock.
The block is a partition `vborx_quad` of 5 lanes, hardened once and placed
four times, and a top `vborx` with 20 SRAMs, the receive core, link control
and AXI4-Lite registers.

<img src="runs/top_routed_small.png" width="150" alt="routed top: four quads in a column on the west edge, their SRAMs east of them, the receive core along the east edge">

The picture is the routed top of the release run: the quads in a column on
the west edge beside the input strip, each quad's SRAMs east of it in
back-to-back columns, the receive core along the east edge, clock nets
drawn.

**Release 1.5 is the signed-off release. The released RTL now carries a
mend of two register-side faults, with a test for each. The 1.0 GHz ECO'd
top takes it as a second metal-only change on release 1.3's routed top, and
the 1.1 GHz grade is laid out again with it; both are signed off in working
runs (commits `ba3d1c4` and `a393756`), and release 1.6 has no release run
yet.** Release 1.5 (commit `6bea492`) was signed off by one `make signoff`
on a clean checkout: SIGNOFF PASS for the quad, the 1.2 top and the ECO'd
top, every check of the project's own passing on both tops, and `signoff
run --release` passing for all three configurations
([runs/release_1_5.rst](runs/release_1_5.rst)). The same `make signoff` on a
clean clone of commit `7b1afde` (release 1.5's sources) passed again on this
build machine: SIGNOFF PASS for the quad (27 passed), the 1.2 top (29) and
the ECO'd top (30), and every project check. Release 1.5's ECO'd top and its hand-off views, and `make
eco-release-check` against `eco/release_1_3.sha256`, are built at commit
`b228c21`, the last before the mend.

The mend ([runs/mend_1_6.rst](runs/mend_1_6.rst)) is in `eco/rtl.patch`:
a `COUNTER_CLEAR` write now reaches the quad links at the edge where it
takes effect, so a snapshot that completes there is dropped instead of
showing counts from before the clear, and `htpdn` takes `CTRL.enable` one
`cclk` cycle late, so that it stays high through a register reset with the
block disabled. The runs `axi` and `resets` of the released bench
(`eco/bench.patch`) test each, failing on the unmended RTL and passing on
the mended one. The grade applies the same patch, so its RTL has the mend.
On the 1.0 GHz part, `make eco-13` rebuilds release 1.3's ECO (equal to its
checksums), and `make eco-final` binds the mend's committed patch
(`eco/mend_1_6.connections`, proved equal to the patched synthesis by
eqcheck) to 5 spares of that routed top and routes its 14 nets with every
other wire held. On the files of `ba3d1c4` sign-off gave SIGNOFF PASS for
the ECO'd top (30 passed, setup +17.9 ps, hold +1.0 ps) and every project
check passed on it. The unread-input allowance of the three top
configurations now lists only `axi_wdata[20]` to `[31]` and `axi_wstrb[3]`
among the write channel's bits, and the ECO'd top, the grade's top and
release 1.2's top passed their `structure` check with it (release 1.2's top
in a whole run on this machine: SIGNOFF PASS, 29 passed, figures as
recorded). The grade is a
patch of its own on the released RTL with constraints, sign-off
configurations and a layout folder of its own (below). Three items stay
open in `signoff/pending`, and release 1.6's release run (below).

## Releases

Each release is a commit on main; the repository carries no tags. Later
commits add only records and documents.

| release | commit | what changed | record |
|---|---|---|---|
| 1.0 | `d21889c` | both levels signed off for the first time | [runs/release.rst](runs/release.rst) |
| 1.1 | `871c8e1` | hold repairs that pad only the ends under their margin, quad views written with the mode left free, SRAM read clocks on tap buffers one level below the cclk root, a scan trunk aimed with the aclk tree's measured routing excess, margins set from measured differences, top outline 30,258 um2; flat timing fails on a timed net without parasitics | [runs/release_1_1.rst](runs/release_1_1.rst), [runs/hold_recovery.rst](runs/hold_recovery.rst) |
| 1.2 | `743f8f1` | spare cells in the base layers of both levels (a stated mix on a grid, denser over the control logic), checks that tell unused spares by their connections, the routed ECO reading its constraints after an exact extraction (top hold buffers 627 to 299) | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.3 | `e98b102` | `CTRL.lock_hold` as a metal-only ECO on release 1.2's routed top: patches in eco/ applied to a copy, the patch derived from the patched synthesis and bound to 76 spares, 14 spare buffers for its timing, 141 nets routed with every other wire held; the ECO'd top's own sign-off with `[frozen]` | [runs/eco_1_3.rst](runs/eco_1_3.rst) |
| 1.4 | `181a26b` | no layout or RTL change: a seed regression of 576 runs with every miss traced (all faults of the bench, one outcome that the specification left open and now states), tests for the 14 surviving mutants and for the three of sign-off's own draw that still survived, hand-off views of release 1.3's top with a check that ties each view to the released layout, release 1.3's checksums from a clean build of its commit, CI running the ECO's patched bench | [runs/release_1_4.rst](runs/release_1_4.rst) |
| 1.5 | `6bea492` | no layout or RTL change of the 1.0 GHz part: the bench's lane-rate ceiling from `cclk`, tests that close release 1.4's five bench weaknesses and the 1.1 GHz grade's two mutant survivors, two bench faults at 0.909 ns fixed, a regression of 1,152 runs on releases 1.2 and 1.3 and the grade; constraints of both grades from one table; the 1.1 GHz grade's trial (its RTL patch, constraints, sign-off configurations, first synthesis and placement) | [runs/release_1_5.rst](runs/release_1_5.rst), [runs/g11_place.rst](runs/g11_place.rst), [runs/regression_1_5.rst](runs/regression_1_5.rst) |

## The 1.1 GHz grade

The grade runs `qclk` and `cclk` at 0.909 ns (4.4 Gbps a lane), `aclk` at
1.818 ns, `mclk` and `tclk` as before, with every other target the 1.0 GHz
part's ("Speed grade at 1.1 GHz" in the [specification](doc/specification.rst)).
Its RTL is the released RTL (release 1.2's with `eco/rtl.patch`) with `g11/rtl.patch`, which moves each SRAM's read
port to the rising edge of `cclk` and feeds it the read slice's next address
and enable, so the read data has a whole cycle and no latency changes. Its
constraints are files of their own, read from the same grade table as the
1.0 GHz files, with every crossing and asynchronous bound at 909 ps and the
quad's budgets derived again ([port budgets](doc/budgets.rst)). Its
configurations `vborx_quad_g11` and `vborx_g11` include the locked limits
unchanged and hold `max_delays_ns` to at most 0.909.

Both levels are laid out to GDS from committed files by `make g11-signoff`
([runs/g11_closure.rst](runs/g11_closure.rst)). On a clean clone of commit
`7c6d85a` it gave SIGNOFF PASS with the release bars for both grade levels
(28 and 30 passed). The closure run, at commit `7c2134a` without the
release bars, gave SIGNOFF PASS for `vborx_quad_g11`
(27 passed) and `vborx_g11` (29 passed), the quad and the top proved equal
to the grade's RTL and the bench passing on their netlists, and every
project check passing on the grade's own layouts with the grade's
constraint files and capture window: scan shift through all 24 chains, no
unknown control output after reset, hold and SLVT shares, insertion and
skew, flat timing in both modes at SS, TT and FF, the hold report
([doc/hold_closure_g11.rst](doc/hold_closure_g11.rst)) and the floorplan
check. The closure changed the grade's layout settings only, each from a
measured cause: the top's spare grid back to 1.02% of its cells, the scan
trunk aimed from the grade's own routed excess and with a tolerance of half
its measured delay step (the routed shift repair fell from 139 hold buffers
to 2), and the quads six sites wider (2,997 um2) with the top's 860 pins
held at release 1.2's places by a committed pin table and check, which took
the top's utilization from 51.00% to 51.46%.

With the mend the grade's top was laid out again (its quad came out the
same to the byte), and the routed ECO's hold margin of its top went from 6
to 9 ps, since flat timing then missed shift hold at FF by 0.7 ps on a
frame-memory input that the ECO had read at +6.1 ps. On the files of commit
`a393756`, in working runs without the release bars, sign-off gave SIGNOFF
PASS for `vborx_quad_g11` (27 passed) and `vborx_g11` (29 passed), and every
project check passed on the new layouts (`make g11-checks`, hold table in
[doc/hold_closure_g11.rst](doc/hold_closure_g11.rst))
([runs/mend_1_6.rst](runs/mend_1_6.rst)). The grade's column of the targets
table is from that run. The release-bar run of `7c6d85a` and the grade's
hand-off views of the closure predate the mend; `make g11-handoff` has not
been run on the new layouts.

<img src="runs/g11_top_routed.png" width="150" alt="routed top of the 1.1 GHz grade">

## Targets and results

Figures are from one `make signoff` on a clean checkout of commit `6bea492`
(the release run of 1.5, [runs/release_1_5.rst](runs/release_1_5.rst), and
`runs/signoff.csv`, which it left unchanged): both levels built to GDS,
release 1.3's ECO made on the top, sign-off's whole run on the quad, the 1.2
top and the ECO'd top, and the project's own checks on both tops with
sign-off's parasitics. The layout is release 1.3's, and every figure but
coverage and mutants, which follow the bench, came out as in the release
runs of 1.3 and 1.4. Top figures are the ECO'd top's; the quad and the base
layers are release 1.2's ([runs/release_1_2.rst](runs/release_1_2.rst)).
SRAM timing and power rest on the kit's typical-only view with a 10% derate,
so those figures are estimates. The last column is the 1.1 GHz grade's with
the mend, from its layout, sign-off without the release bars and the
project's checks on the files of commit `a393756` (runs/mend_1_6.rst); its
sample capture window is 100 to 385 ps.

| target | specification | measured | run | 1.1 GHz grade with the mend (`a393756`) |
|---|---|---|---|---|
| pixels a cycle, sustained | at least 1.6 (the requirements' figure, for 16 lanes at 4.0 Gbps) | 1.88 (20 lanes, 3.8 Gbps, 4-byte mode) | bench `workload`, sign-off goal | 1.88 |
| cells | about 112,000 (24,000 a quad), an estimate that the first synthesis corrected to about 55,000 | 53,307 synthesized (9,374 a quad, 15,811 at the top); 70,164 standard cells after layout (10,745 a quad), spares included | sign-off size; `make check-cell-share` | 8,994 a quad and 15,788 at the top synthesized; 10,586 a quad after layout |
| die area | quad at most 3,000 um2, top at most 30,700 um2 | 2,976 um2 and 30,258 um2 | sign-off goals | 2,997 um2 (quads six sites wider) and 30,258 um2 |
| utilization, final layout | 58% quad, 52% top, within a point | 58.68% and 51.82% (spares included) | floorplan check | 57.21% and 52.48% |
| metal-only change | no cell added, moved or resized; only the patch's nets rerouted | 0 cells added, removed, resized or moved; 141 nets rerouted, all the patch's; 30,960 other nets identical | sign-off frozen, the ECO's route check | none in the grade |
| spare cells | about 1% of each level's cell area | quad 14.0 um2 (0.90%), top 44.8 um2 (1.08%); leakage 12.4 nW a quad and 39.8 nW at the top (TT); 90 of the top's 480 in use after release 1.3 | spares stage, sign-off power | quad 14.0 um2 (0.92%), top 42.0 um2 (0.99%) |
| setup, both modes, SS | met | quad +99.7 ps; top +18.0 ps through the patch (release 1.2's top: +42.5 ps) | sign-off slack | quad +53.7 ps, top +79.4 ps |
| hold, both modes, SS TT FF | met | quad +9.0 ps, top +1.0 ps (FF, scan shift, frame-memory inputs) | sign-off slack | quad +7.5 ps, top +4.8 ps (FF, scan shift, frame-memory inputs) |
| setup and hold, flat across the hierarchy | met | setup +18.0 ps, hold +1.8 ps | `make check-flat-timing` | setup +15.5 ps (from `scan_in[2]`), hold +2.4 ps |
| hold buffers | under 8% of cell area a quad, 10% at the top | quad 1.39% (298), top 0.59% (299); needed by no mode 0 and 3 | `make check-cell-share`, `doc/hold_closure.rst` | quad 1.42% (303), top 0.69% (361) |
| insertion | 350 ps in a quad, 600 ps pin to any sink | quad 255 ps; flat 339 ps in function and 467 ps in scan shift (SS) | `make check-clocks` | quad 289 ps; flat 374 ps in function and 473 ps in scan shift (SS) |
| skew | 80 ps a level, 100 ps flat | quad 23 ps, top 55 ps in shift; flat 26 ps in function, 95 ps in shift (SS) | `make check-clocks` | quad 29 ps; flat 32 ps in function, 62 ps in shift (SS) |
| sample capture insertion | 100 to 430 ps at every corner | 116 to 255 ps | `make check-clocks` | 168 to 374 ps flat, against 100 to 385 ps |
| SLVT share | at most 32% of cells | quad 0.1%, top 2.7% | `make check-cell-share` | quad 0.5%, top 1.7% |
| static IR drop | under 3% (0.8% quad, 2.2% top) | quad 0.14%, top 1.54% | sign-off ir | quad 0.13%, top 1.62% |
| power at the bench workload | none stated | quad 4.19 mW, top 219.6 mW (release 1.2's top the same to 0.02 mW; release 1.1: 4.25 and 219.5) | sign-off power | quad 4.66 mW, top 233.0 mW |
| mutants caught | 85% and 70% | 100% and 100% at each level on release 1.5's bench: quad 30 of 30 and 20 of 20 (1 more equivalent), top 30 of 30 and 20 of 20 (4 more equivalent), the ECO'd top the same | sign-off mutants | 100% and 100% at each level |
| coverage | 90% of lines and branches | top 99.0% and 98.2% (ECO'd top 99.1% and 98.3%), quad 99.3% and 99.0% | sign-off coverage | top 99.1% and 98.3%, quad 99.3% and 99.0% |


## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the
design review table with the reviews of the test-mode changes, of the spare
cells and metal-only change (E1 to E5), of release 1.4's plan (F1 to F5)
of the 1.1 GHz grade's plan (G1 to G5) and of its trial as landed (H1 to
H7), the Murphi models of the training handshake and the deskew pipeline,
the whole RTL with `LANES_PER_QUAD = 5`, the self-checking testbench (12
runs, passing in Verilator from random start values, in the four-state
simulator and in sign-off's gate simulation, and at seeds 1 to 24 on
releases 1.2 and 1.3 and on the 1.1 GHz grade at 0.909 and 1.0 ns in `make
regression`), constraints for both levels, modes and grades from one table, every layout step of both levels to GDS with the spare cells,
sign-off of both levels, the project's own checks (scan shift through every
chain, no unknown control output after reset, hold-buffer and SLVT shares,
clock insertion and skew, flat timing, the hold report and the floorplan
check, each telling unused spares by their connections), release 1.3's
metal-only change of `CTRL.lock_hold` with its own sign-off (`frozen`,
`equiv` and `rtl` passing, the patched bench passing in gate simulation,
hold read on every clock leaf that the patch loads), the hand-off views of
the released quad and top with their checks, the 1.1 GHz grade's layout
to GDS at both levels with its sign-off, its project checks (which read the
grade's constraint files and capture window), the top's pins held to release
1.2's by a pin table and check, and its hand-off views with their checks
(above), the mend of the register side in the released RTL with its two
tests, the 1.0 GHz ECO'd top and the grade laid out with it and signed off
in working runs,
and CI, which also applies the ECO's and the grade's patches and runs their
benches through sign-off's bench check.

Open, in `signoff/pending` with their figures:

- global routing of the top ends 1 track over on 1 gcell edge, with free
  tracks (release 1.1: 2 on 2); detailed routing leaves no violation;
- `make handoff-timing` compares the top on the quad's views with flat
  timing and fails three of its 64 figures on the released views: in scan
  shift the views read hold into quad 0 53.4 ps worse than flat timing at SS
  and 18.7 ps at FF, and into quad 3 21.7 ps worse at SS, each with over
  40 ps in hand. Flat timing covers them;
- `make g11-handoff-checks` fails only the grade's view timing, 5 of its 64
  figures: in scan shift the grade quad's views read hold 11.7 to 30.2 ps
  worse than flat timing, each with over 75 ps in hand. Flat timing covers
  them.

Open, outside `signoff/pending`:

- The patch derivation fails on release 1.3's routed top: the two-step
  ECO's derivation of the mend failed its final proof on quad 2's snapshot
  registers at three random seeds, so the mend's patch is committed
  (`eco/mend_1_6.connections`) and proved, not derived
  ([runs/mend_1_6.rst](runs/mend_1_6.rst)). The buffer step reads every
  spare in use as the patch's, so it takes no buffer on that base.
- Release 1.6: its release run (one `make signoff` with the release bars
  on a clean checkout, then `make eco-release-check`, `make handoff`, `make
  g11-handoff` and the hand-off checks of both grades) has not been made.
  The working runs recorded their figures in `runs/signoff.csv`, and
  `eco/release_1_6.sha256` comes from the working build of `ba3d1c4`. The
  grade's release-bar run on a clean clone of `7c6d85a` (SIGNOFF PASS, 28
  and 30 passed, runs/g11_closure.rst) predates the mend, and neither
  grade's hand-off views have been written with it.

Weaknesses of the mend's tests: the `COUNTER_CLEAR` test meets a completing
snapshot by chance, about one clear in five, and 32 clears found it 3 or
more times at each of 12 seeds but nothing proves that the aim lands on
the mended RTL, where the ports cannot show it; only the quad whose lane is
read beside the write is checked; its bound on counts made after a clear
kept 2 to 4 errors of slack over 12 seeds; the `htpdn` test sweeps the fall
of `aresetn` only, with the release at one phase; three of its checks were
never seen failing. The 24-seed regression was not run with them.

Weaknesses of the grade's closure: the grade top's worst hold at sign-off
is +4.8 ps (scan shift, FF, frame-memory inputs) and the quad's +7.5 ps;
flat setup from `scan_in[2]` into quad 0 has 15.5 ps in hand, the class of
path that the first pass missed; the flat capture insertion at SS is 10.6
ps under the window's ceiling; the quad's
utilization is 57.21%, 0.21 points above the band's floor after the quads
were widened for the top's band; the first pass missed flat setup from
`scan_in[0]` by 25 ps through placement's buffer chains, which no flow step
looks at flat, and the later runs pass only because the path moved; the
read address's setup and hold figures that chose the tap depth are the
flow's extraction, not sign-off's. One gap of the bench found by the
review stays: since the `marker` fix of `6bea492`
moved the extra markers earlier, no run draws a flush that passes over
some lanes' copy of the next block's marker, an outcome that the
specification allows.


Weaknesses of release 1.5's bench, found while its tests were written:
after a `CTRL` write the bench accepts a restart at the block in flight
only where the leading lane had started it and another lane had not, and no
damage of the RTL shows the rule's difference; the invalid-code test still
needs phase wraps inside its runs (about 38 a lane, worked out and not
measured); the polarity test checks the general bound where the
specification says the change counts no error, and the statement that a
lane keeps word lock with `CTRL.commas` above 0 has no test of its own; a
one-cycle shift shared by every lane of a quad is caught only by `lowrate`,
for quads 0 and 2; at 0.909 ns the `wraps` run goes at 4.0 Gbps, so no run
exercises 1000 ppm at the grade's 4.18 Gbps; the test for the grade's
read-pointer mutant depends on bit 3 of a write pointer being set in one of
19 tries (a miss about once in 500,000 by calculation); a grade read slice
that reads one cycle late is caught by `marker` at some seeds only. The
grade's read step through the SRAM is not proved; sign-off's gate
simulation of the grade, in which the SRAM and its address registers take
the same edge, now passes on both grade levels. Weaknesses of release 1.3: setup
through the patch has 18 ps in hand at SS, and the buffer step's derate that
got it there was set from one path; the five registers of the patch (six with
the mend's `u_link_ctrl.enable_q`) are not in any scan chain (listed in `eco/unscanned.txt` and in the integration
notes); the register block's view of `crst_n` lost its reset with the
patch, so events from `cclk` in the first two `aclk` cycles after a register
reset are taken now. Weaknesses of release 1.2, found in its runs: the top's
worst hold at sign-off, +0.9 ps (+1.0 ps on the ECO'd top), is in scan shift
at FF on the frame-memory inputs into the north stage; the scan trunk still
aims the aclk leg 40 ps earlier, although on release 1.2's layout the routed
aclk tree is only 1.4 ps over its estimate (19.0 ps on release 1.1's, by the
same measurement), and the flat shift skew is 95 ps of the 100 allowed.

Which releases have which fault: the regressions of releases 1.4 and 1.5
found none in the RTL. Release 1.4's 16 misses were faults of the bench on
releases 1.2 and 1.3 alike (runs/regression_1_4.rst). Release 1.5's first
pass failed two runs at 0.909 ns, `marker` at seed 24 and `wraps` at seed
23, on every RTL copy alike, and both were faults of the bench: a flush
that came after three lanes already held the next block's marker added an
alignment error that the run did not expect, and at 1000 and 1010 ps a
lane's samples repeated every 25 cycles with 6 votes each way, so at an
offset of 1%, beyond the 1000 ppm that bit lock is promised for, its phase
stood still.

RTL freeze: the RTL is frozen at commit `52d19a5`; a later RTL change needs a
reason from a report, a review or a failing test, named in its commit. None
was made to `rtl/` since. The releases' changes are patches applied to
copies: release 1.3's `CTRL.lock_hold` (`eco/rtl_1_3.patch`, and with the
mend in `eco/rtl.patch`), the register-side mend (`eco/rtl.patch`, from the
two tests of commit `0e83cd6` that fail on the unmended RTL), and the 1.1
GHz grade's read port (g11/, from design review finding G2).

## Using it

The tools the project needs are listed, with their versions and the steps
they run, in [tools/README.rst](tools/README.rst): the synthesis, layout,
simulation and equivalence tools named there, OpenROAD, Verilator, Yosys,
KLayout, jq and GNU make, and the installed sign-off command `signoff`,
whose SIGNOFF PASS alone signs the design off.

| command | what it does |
|---|---|
| `make ci` | the test command (12 minutes alone on a clean clone of `be9fb70`, 18 with a sign-off run beside it, and about 20 on a clean clone of `9d48c09` beside layout runs; the grade's checks run beside the rest): sign-off's lock, design, bench, coverage and mutant checks of both levels, the ECO's patches applied and the patched bench through sign-off's bench check, beside them the grade's copy (with its damaged patch) and sign-off's lock, design and bench checks on both grade configurations, the quad through global placement with its floorplan check, equivalence of that netlist to the RTL, sign-off's early checks of both levels, and the placement checks with their damaged cases |
| `make bench` | every testbench run on the RTL in Verilator, from random start values |
| `make regression`, `make regression-bad` | every testbench run at seeds 1 to 24 on release 1.2 and on release 1.3's patched copy at 1.0 ns, and on the grade's copy at 0.909 and 1.0 ns, with its table (period and stimulus digest of every run) and list of known misses (outside CI), and the same failing on a damaged input |
| `make layout` | both levels from synthesis to GDS |
| `make signoff` | both levels to GDS and the released ECO (release 1.3's, then the mend on it), then the sign-off command with the release bars on the quad, the 1.2 top and the ECO'd top (figures compared with `runs/signoff.csv`), the project's own checks with the hold report (`doc/hold_closure.rst`) on both tops, the floorplan check of the final layouts, and the top's routed clock trees against their estimates; then the same for the 1.1 GHz grade (`make g11-signoff`). A run on a working tree passes `SIGNOFF_BARS=`, which records the figures in `runs/signoff.csv` instead. |
| `make eco-13` | release 1.3's metal-only ECO rebuilt on release 1.2's top in `build/eco13` and checked against `eco/release_1_3.sha256`, the base of the released ECO |
| `make eco-final`, `make eco-checks` | the released metal-only ECO on release 1.3's routed top (patched copy, synthesis, the mend's committed patch on the spares, proof, route with every other wire held, GDS), and the project's checks on the ECO'd top, with hold on the clock leaves that it loads and the worst paths through the patch |
| `make checks`, `make checks-bad` | the project's own checks on the final layouts, and each on its damaged input |
| `make handoff` | the hand-off views of the released quad (1.2) and top (1.3) (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes) under `build/handoff`, after `make signoff` |
| `make handoff-checks`, `make handoff-checks-bad` | the views checked against each other and against the released layout (the top's netlist proved equal to the patched synthesis), and each check on a damaged view, release 1.2's top views among them |
| `make eco-release-check` | the rebuilt ECO'd top against release 1.6's checksums (`eco/release_1_6.sha256`, from the working build of `ba3d1c4`); at commit `b228c21` it checks release 1.3's top against `eco/release_1_3.sha256` |
| `make model` | the Murphi models (outside CI) |
| `make g11-source`, `make g11-source-bad` | the 1.1 GHz grade's copy under `build/g11/src` (release 1.3's patches, then `g11/rtl.patch`, and design files with the grade's clocks), and the same failing on a damaged patch |
| `make g11-trial` | the grade's copy, the read slice's proof, both levels synthesized and placed at 0.909 ns (the quad routed for its views, the top routed for the paths timed from pins), their floorplan checks, and sign-off's lock, design, bench, coverage and mutant checks on both grade configurations (outside CI) |
| `make g11-signoff` | the grade's copy, both grade levels laid out to GDS, sign-off of `vborx_quad_g11` and `vborx_g11` with the release bars, the project's checks on the grade's layouts (`make g11-checks`, hold table in `doc/hold_closure_g11.rst`), and the grade top's trees against their estimates (`make g11-top-clock-excess`); `make signoff` runs it after the 1.0 GHz part (outside CI) |
| `make g11-checks`, `make g11-checks-bad` | the project's checks on the grade's final layouts with the grade's constraint files and capture window, and each on its damaged input, with the grade's own cases (a capture insertion between the two grades' ceilings, a path that passes at 1000 ps and misses at 909 ps) |
| `make check-pins`, `make check-pins-bad` | every pin of a top DEF or LEF (`PINS_DEF`, `PINS_LEF`) against release 1.2's pin table `flow/top/pins_release_1_2.txt`, and the check failing on damaged copies; `make pins-table` writes the table again from the 1.0 GHz top |
| `make g11-handoff`, `make g11-handoff-checks`, `make g11-handoff-checks-bad` | the grade's hand-off views under `build/g11/handoff`, their checks (the grade top's LEF against the 1.0 GHz top's, pin by pin), and each check on a damaged view, the 1.0 GHz views taken as the grade's and the grade's as the 1.0 GHz part's among them |

`.ci/run` calls `make ci`. Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[hold closure](doc/hold_closure.rst), [design review](doc/design_review.rst),
[port budgets](doc/budgets.rst), [model checking](doc/model_checking.rst).
Run records are in [runs/](runs/).
