First synthesis and the lane count
==================================

The plan sets ``LANES_PER_QUAD`` from the first synthesis of the quad: the
value from 3 to 5 whose quad comes nearest 24,000 cells. We synthesized the
whole RTL at the SS corner with registers kept (RVT first, LVT and SLVT
allowed) at each lane count, and the top with the quad as a black box.

.. list-table::
   :header-rows: 1

   * - lanes a quad
     - quad cells
     - quad flops
     - top's own cells
   * - 3
     - 5,896
     - 1,473
     - 10,610
   * - 4
     - 7,782
     - 1,955
     - about 13,500
   * - 5
     - 9,935
     - 2,437
     - 15,804

The plan's estimate of 24,000 cells a quad was about three times too high.
The lane logic needs about 2,000 cells (front end about 920, decoder 310,
packer 165, counters, write side and status the rest), and nothing was added
to reach a size. The rule therefore picks **5 lanes a quad**: 20 lanes and 20
SRAMs. At 20 lanes the rate rule allows 3.8 Gbps in 4-byte mode, 4.0 Gbps in
5-byte mode and 2.85 Gbps in 3-byte mode.

The counts above are from the RTL as first assembled. The quad at 5 lanes
read 9,440 cells after the later fixes of the reset bypass and the clock
muxes (kit cells instead of synthesized muxes), and the plan's top of about
16,000 cells agrees with the 15,804 measured.

Also seen at this step: OpenSTA's netlist reader stops on a hierarchical
instance that carries a parameter (STA-0171), and sign-off's design check
fails a hardened block instantiated with an override. The quads are now
instantiated without one, and both modules default to 5 lanes.
