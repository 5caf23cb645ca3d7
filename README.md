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

**Both levels are signed off.** One `make signoff` on a clean checkout of
commit `d21889c` gave SIGNOFF PASS for the quad and for the top, every
check of the project's own passed on those layouts, and `signoff run
--release` passed at both levels (the release run,
[runs/release.rst](runs/release.rst)). Release 1.0 is tag `v1.0` on that
commit; later commits add only records and documents. Two items stay open in
`signoff/pending`: global routing of the top ends 5 tracks over at pin edges
(detailed routing is clean), and the quad's timing views carry no hold
check at its inputs in scan shift (flat timing covers shift).

## Targets and results

Figures are from one `make signoff` on a clean checkout of commit
`d21889c` (the release run, [runs/release.rst](runs/release.rst), and
`runs/signoff.csv`): both levels built to GDS, sign-off's whole run on each,
and the project's own checks on the final layouts with sign-off's
parasitics. SRAM timing and power rest on the kit's typical-only view with a
10% derate, so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| pixels a cycle, sustained | at least 1.6 (the requirements' figure, for 16 lanes at 4.0 Gbps) | 1.88 (20 lanes, 3.8 Gbps, 4-byte mode) | bench `workload`, sign-off goal |
| cells | about 112,000 (24,000 a quad), an estimate that the first synthesis corrected to about 55,000 | 53,307 synthesized (9,374 a quad, 15,811 at the top); 72,668 standard cells after layout (10,708 a quad) | sign-off size; `make check-cell-share` |
| die area | quad at most 3,000 um2, top at most 30,700 um2 | 2,976 um2 and 30,345 um2 | sign-off goals |
| utilization, final layout | 58% quad, 52% top, within a point | 58.63% and 52.72% | floorplan check |
| setup, both modes, SS | met | quad +97.7 ps; top +4.1 ps (SRAM read data, an estimate) | sign-off slack |
| hold, both modes, SS TT FF | met | quad +9.0 ps, top +11.9 ps (FF) | sign-off slack |
| setup and hold, flat across the hierarchy | met | setup +4.1 ps, hold +9.0 ps | `make check-flat-timing` |
| hold buffers | under 8% of cell area a quad, 10% at the top | quad 1.90%, top 5.86% | `make check-cell-share`, `doc/hold_closure.rst` |
| insertion | 350 ps in a quad, 600 ps pin to any sink | quad 291 ps; flat 380 ps in function and 504 ps in scan shift (SS) | `make check-clocks` |
| skew | 80 ps a level, 100 ps flat | quad 32 ps, top 28 ps in shift; flat 36 ps in function, 81 ps in shift (SS) | `make check-clocks` |
| sample capture insertion | 100 to 430 ps at every corner | 130 to 291 ps | `make check-clocks` |
| SLVT share | at most 32% of cells | quad 0.3%, top 3.7% | `make check-cell-share` |
| static IR drop | under 3% (0.8% quad, 2.2% top) | quad 0.11%, top 1.53% | sign-off ir |
| mutants caught | 85% and 70% | 27 of 30 and 16 of 20 at each level | sign-off mutants |
| coverage | 90% of lines and branches | top 99.0% and 98.2%, quad 99.3% and 99.0% | sign-off coverage |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the
design review table with the review of the test-mode changes, the Murphi
models of the training handshake and the deskew pipeline, the whole RTL with
`LANES_PER_QUAD = 5`, the self-checking testbench (12 runs, passing in
Verilator from random start values, in the four-state simulator and in
sign-off's gate simulation), constraints for both levels and modes, every
layout step of both levels to GDS, sign-off of both levels, the project's
own checks (scan shift through every chain, no unknown control output after
reset, hold-buffer and SLVT shares, clock insertion and skew, flat timing,
the hold report and the floorplan check), the hand-off views with their
checks, and CI.

Open, in `signoff/pending` with their figures:

- global routing of the top ends 5 tracks over on 4 gcell edges, each with
  free tracks, at pin edges of the quads and the first SRAM column; detailed
  routing leaves no violation;
- the quad's timing views are written from its functional constraints, so
  the top timed on them in scan shift has no hold check at the quad's scan
  and handshake inputs, and `make handoff-timing` fails in shift (the
  function-mode comparison passes within 1.5 ps of hold and 4.2 ps of
  setup); flat timing covers shift.

Also open, listed where they arise: 14 surviving mutants that no bench test
catches yet (tb/README.rst); and 2,327 of the top's 3,091 hold buffers that
the hold report finds no mode needs on the final layout, among them 721 on
the AFE inputs into the quads and 1,039 on the quads' outputs. The second
group follows from the quad's functional views, which read hold out of the
quads in shift 15 to 84 ps worse than flat timing; the cause of the first
is not settled (`doc/hold_closure.rst`, runs/closure.rst). The top's setup margin at SS is 4.1 ps, on the SRAM read
data into the read slices, which rests on the SRAM's typical-only view.

RTL freeze: the RTL is frozen at commit `52d19a5`; a later RTL change needs a
reason from a report, a review or a failing test, named in its commit. None
was made since.

## Using it

The tools the project needs are listed, with their versions and the steps
they run, in [tools/README.rst](tools/README.rst): the synthesis, layout,
simulation and equivalence tools named there, OpenROAD, Verilator, Yosys,
KLayout, jq and GNU make, and the installed sign-off command `signoff`,
whose SIGNOFF PASS alone signs the design off.

| command | what it does |
|---|---|
| `make ci` | the test command (about 20 minutes): sign-off's lock, design, bench, coverage and mutant checks of both levels, the quad through global placement with its floorplan check, equivalence of that netlist to the RTL, sign-off's early checks of both levels, and the placement checks with their damaged cases |
| `make bench` | every testbench run on the RTL in Verilator, from random start values |
| `make layout` | both levels from synthesis to GDS |
| `make signoff` | both levels to GDS, then the sign-off command on each (recorded in `runs/signoff.csv`), the project's own checks with the hold report (`doc/hold_closure.rst`), and the floorplan check of the final layouts (about 75 minutes) |
| `make checks`, `make checks-bad` | the project's own checks on the final layouts, and each on its damaged input |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes) under `build/handoff`, after `make signoff` |
| `make handoff-checks`, `make handoff-checks-bad` | the views checked against each other, and each check on a damaged view |
| `make model` | the Murphi models (outside CI) |

`.ci/run` calls `make ci`. Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[hold closure](doc/hold_closure.rst), [design review](doc/design_review.rst),
[port budgets](doc/budgets.rst), [model checking](doc/model_checking.rst).
Run records are in [runs/](runs/).
