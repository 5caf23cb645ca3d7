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

The picture is the routed top (run "top 14" in runs/): the quads in a column
on the west edge beside the input strip, each quad's SRAMs east of it in
back-to-back columns, the receive core along the east edge, clock nets drawn.

**The design is not signed off.** Both levels are routed and streamed. The
quad's last whole sign-off run says SIGNOFF PASS (quad 4). The top's last
whole run (top 14) failed only on a pending row since removed and on the
quad's earlier OPEN; those two items, rerun alone on the same layout
(`--only levels,ir`), pass, but the top has not had a whole run that says
SIGNOFF PASS. The project's own checks
miss three targets, listed in `signoff/pending`.

## Targets and results

Layout figures are from the layouts of commit `27c5cc3` (runs/README.rst,
runs "quad 4" and "top 14", and `runs/signoff.csv`); the project's own
checks ran on those final layouts with sign-off's parasitics. SRAM timing and
power rest on the kit's typical-only view with a 10% derate, so those figures
are estimates.

| target | specification | measured | run |
|---|---|---|---|
| pixels a cycle, sustained | at least 1.6 | 1.88 (20 lanes, 3.8 Gbps, 4-byte mode) | bench `workload` |
| cells (estimate) | about 112,000 (24,000 a quad) | 53,236 at all levels after layout (10,638 a quad) | sign-off, top 14 |
| setup, both modes, SS | met | quad +75.7 ps, top +18.6 ps | sign-off slack |
| hold, both modes, SS TT FF | met | quad +8.3 ps, top +11.0 ps | sign-off slack |
| hold, flat across the hierarchy | met | setup met; hold -262 ps on AXI inputs in the project's flat run, which sign-off's top timing passes (open, see pending) | `make check-flat-timing` |
| hold buffers | quad < 8%, top < 10% | quad 2.02%, top 10.74% (miss) | `make check-cell-share` |
| insertion | 350 ps quad, 600 ps pin to any sink | quad 259 ps at SS; top 408 ps (func), 621 ps in shift at SS (miss) | `make check-clocks` |
| skew | 80 ps a level, 100 ps flat | quad 25 ps, top 68 ps (shift), flat 90 ps (shift) | `make check-clocks` |
| capture flops' insertion | 100 to 430 ps at every corner | 119 to 259 ps | `make check-clocks` |
| SLVT share | at most 32% | quad 0.2%, top 4.0% | `make check-cell-share` |
| utilization | quad 58%, top 52% | quad 56.3%, top 51.8% | sign-off placement; floorplan check |
| static IR drop | under 3% (0.8% quad, 2.2% top) | quad 0.16%, top 1.20% | sign-off ir |
| mutants caught | 85% and 70% | top 27 of 30 and 17 of 20; quad 28 of 30 and 16 of 20 | sign-off mutants |
| coverage | 90% lines and branches | 98.5% and 97.7% | sign-off coverage |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the
design review table, the Murphi models of the training handshake and the
deskew pipeline with their counterexamples as bench tests, the whole RTL with
`LANES_PER_QUAD = 5`, the self-checking testbench (12 runs, passing in
Verilator from random start values and in the four-state simulator, and in
sign-off's gate simulation), constraints for both levels and modes,
synthesis, scan, clock trees, routing and GDS of both levels, the project's
own checks, and CI.

RTL freeze: the RTL is frozen at commit `52d19a5`; a later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Open: the whole top run (top 14) failed only on a pending row since removed
and on the quad's then-open mutant check; the quad now passes whole (quad 4),
those two items pass when rerun alone, and the top has not been run whole
again. The project's own checks miss the top's
hold-buffer share (10.74%), the shift-mode insertion at SS (621 ps) and flat
hold on the AXI inputs (a fault of the flat script's port budgets, since
sign-off's timing of the same paths passes). `make signoff` reruns
everything from a clean checkout.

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
