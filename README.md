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

<img src="runs/top_place.png" width="130" alt="placed top: four quads in a column on the west edge, their SRAMs east of them, the spine at the east edge">

The picture is the first placement of the top at 5 lanes a quad (quads in a
column on the west edge beside the input strip, each quad's SRAMs east of it
in back-to-back columns, the receive core along the east edge).

## Targets and results

Figures are from commit `0cb3cb9` and later commits of the first milestone;
each names the run that made it. Placement figures use estimated parasitics
and ideal clocks, and SRAM timing rests on the kit's typical-only view, so
they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| pixels a cycle, sustained | at least 1.6 | 1.88 (20 lanes, 3.8 Gbps, 4-byte mode) | bench `workload` |
| cells a quad (estimate) | about 24,000 | 9,440 at 5 lanes | first synthesis, runs/first_synthesis.rst |
| setup, both modes, SS | met | quad -47.5 ps on the AFE inputs only, register paths +127 ps | first placement, 4 lanes (ideal clocks) |
| hold, both modes, SS TT FF | met, flat | not measured yet | needs the clock tree |
| hold buffers | quad < 8%, top < 10% | not measured yet | needs the clock tree |
| skew, insertion | 80 / 100 ps; 350 / 600 ps | not measured yet | needs the clock tree |
| SLVT share | at most 32% | quad 6.3%, top 3.4% | first placement, 4 lanes |
| utilization | quad 58%, top 52% | 55.3%, 51.8% | first placement, 4 lanes |
| static IR drop | under 3% (0.8% quad, 2.2% top) | not measured yet | needs the routed grid |

## What is closed and what is open

Closed: the specification and interface (doc/), the design review table,
the whole RTL at full size with `LANES_PER_QUAD = 5`, the self-checking
testbench (11 runs, all passing in Verilator and in the four-state
simulator), constraints for both levels and modes, synthesis, and both
levels placed on a designed floorplan.

Open, and listed in `signoff/pending`: the mutant check (20 of 30 and 11 of
20 caught; better tests are being written). Not yet built: clock trees,
routing, GDS and the sign-off runs of the second milestone. The design is
not signed off.

## Using it

The tools the project needs are listed, with their versions and the steps
they run, in [tools/README.rst](tools/README.rst): the synthesis, layout,
simulation and equivalence tools named there, OpenROAD, Verilator, Yosys,
KLayout, jq and GNU make, and the installed sign-off command `signoff`,
whose verdict alone signs the design off.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the quad through global placement with its floorplan check, equivalence of that netlist to the RTL, sign-off's early checks of both levels, and the placement checks with their damaged cases |
| `make bench` | every testbench run on the RTL in Verilator |
| `make place` | both levels synthesized and placed |
| `make model` | the Murphi models (outside CI) |

`.ci/run` calls `make ci`. Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst), [port budgets](doc/budgets.rst).
Run records are in [runs/](runs/).
