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

The picture is the routed top (run "top 5" in runs/): the quads in a column
on the west edge beside the input strip, each quad's SRAMs east of it in
back-to-back columns, the receive core along the east edge, clock nets drawn.

**The design is not signed off.** Both levels are routed and streamed, and
each has had a whole sign-off run; the misses are listed below and in
`signoff/pending`.

## Targets and results

Figures are from the layouts of commit `ffb55dd` (runs/README.rst, runs
"quad 2" and "top 5") and the bench at commit `6d1a6ea`. SRAM timing and
power rest on the kit's typical-only view with a 10% derate, so those
figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| pixels a cycle, sustained | at least 1.6 | 1.88 (20 lanes, 3.8 Gbps, 4-byte mode) | bench `workload` |
| cells (estimate) | about 112,000 (24,000 a quad) | about 74,000 placed (10,638 a quad, 31,437 at the top) | sign-off, quad 2 and top 5 |
| setup, both modes, SS | met | quad +81.4 ps, top +17.2 ps | sign-off slack |
| hold, both modes, SS TT FF, flat | met | quad +8.5 ps, top +3.8 ps by level; flat run on routed data not yet made | sign-off slack; `make check-flat-timing` |
| hold buffers | quad < 8%, top < 10% | quad 1.5%, top 2.4% of cell area | `make check-cell-share` (routed quad, top after its tree) |
| insertion | 350 ps quad, 600 ps pin to any sink | quad 205 to 269 ps at SS; top about 340 ps (func), 570 to 585 ps (shift, estimate) | runs/layout_quad.rst, runs/layout_top.rst |
| skew | 80 ps a level, 100 ps flat | quad 46 ps; top 87 ps by sign-off's count; shift at the top 97 ps (miss) | sign-off clocks; `make check-clocks` |
| clock-pin slew (sign-off) | 60 ps at TT | top 106 ps on 204 pins (miss) | sign-off clocks, top 5 |
| SLVT share | at most 32% | quad 0.4%, top 3.5% | `make check-cell-share` |
| utilization | quad 58%, top 52% | quad 56.3%, top 51.8% at placement | sign-off placement; floorplan check |
| static IR drop | under 3% (0.8% quad, 2.2% top) | top 2.80% (miss) | sign-off ir, top 5 |
| mutants caught | 85% and 70% | top 27 of 30 and 17 of 20; quad 23 to 24 of 30 (miss) | sign-off mutants |
| coverage | 90% lines and branches | 98.5% and 97.7% | sign-off coverage |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the
design review table, the Murphi models of the training handshake and the
deskew pipeline, the whole RTL with `LANES_PER_QUAD = 5`, the
self-checking testbench (12 runs, passing in Verilator and in the four-state
simulator, and in sign-off's gate simulation of the synthesized netlists and
the routed quad), constraints
for both levels and modes, synthesis, scan, clock trees, routing and GDS of
both levels, the project's own checks (scan shift, unknown outputs after
reset, cell shares, clocks, flat timing), and CI.

RTL freeze: the RTL is frozen at commit `52d19a5`; a later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Open at the top: the scan-enable tree breaks the slew limit on 28 pins, the
clock-pin slew at TT, the IR drop (2.80% against 2.2%), skew in shift mode,
the crossings and structure items fixed in the configuration but not yet
rerun whole, and the record file (runs/signoff.csv). Open at the quad: the
mutant check. Each is the next work; `make signoff` reruns everything.

## Using it

The tools the project needs are listed, with their versions and the steps
they run, in [tools/README.rst](tools/README.rst): the synthesis, layout,
simulation and equivalence tools named there, OpenROAD, Verilator, Yosys,
KLayout, jq and GNU make, and the installed sign-off command `signoff`,
whose SIGNOFF PASS alone signs the design off.

| command | what it does |
|---|---|
| `make ci` | the test command (about 16 minutes): sign-off's lock, design, bench, coverage and mutant checks of both levels, the quad through global placement with its floorplan check, equivalence of that netlist to the RTL, sign-off's early checks of both levels, and the placement checks with their damaged cases |
| `make bench` | every testbench run on the RTL in Verilator, from random start values |
| `make layout` | both levels from synthesis to GDS |
| `make signoff` | both levels to GDS, then the sign-off command on each and the project's own checks |
| `make checks` | the project's own checks on the final layouts |
| `make model` | the Murphi models (outside CI) |

`.ci/run` calls `make ci`. Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst), [port budgets](doc/budgets.rst),
[model checking](doc/model_checking.rst). Run records are in [runs/](runs/).
