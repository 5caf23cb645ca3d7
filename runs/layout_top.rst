Top: clock trees to sign-off
============================

The top (32,700 cells, four quads and twenty SRAMs) was built on the routed
quad's views with ``make top-final`` (8 threads, about three minutes from the
floorplan). Three runs of global routing failed before the fourth was taken to
detailed routing.

Clock trees
-----------

Each functional clock has a root mux in the top. The tree builder balanced
each qclk mux output against the quad's own insertion, which the quad's
timing model gives (202 ps at SS), and put its lanes' SRAM write clocks on
that tree. The SRAM read clocks were taken off before the tree and hung on the
nearest cclk leaf after it. Delay buffers behind the root muxes of cclk
(4), aclk (2) and mclk (3) then brought every functional tree to one mean
insertion of 329 to 343 ps at SS, the quads' counted as their pin's latency
plus the model's. The tclk trunk got a root buffer, repeaters every 40 um and
delay buffers in front of the nearer muxes; it reaches the seven muxes at 232
to 247 ps at SS (the aim was 8 ps of spread, and the repeaters' steps left
15). Hold repair took 617 buffers in function and 771 in shift.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cause
     - fix
   * - 1
     - DRT-0073: 622 quad pins without access
     - the quads' east pins on M6 lay off the top's M6 tracks, since quads
       stood on a 2.16 um grid and M6 has a 64 nm pitch
     - quads on an 8.64 um grid, where rows, M4 and M6 tracks meet; the
       channels between quads are 5.4 um
   * - 2
     - GRT-0232, congestion too high
     - the stock repair after the first routes put 10,811 buffers on nets
       over the blocks for sharper edges, which no limit asks for
     - no stock repair at the top; a hook repairs setup and hold alone
   * - 3
     - 568 tracks over on 512 gcell edges
     - cells placed in the quad channels, at their east mouths where the
       quads' pins escape (congestion report: x 50 to 55 um at each channel)
     - soft placement blockages over the channels
   * - 4
     - 20 edges over by one track, with free tracks
     -
     - taken to detailed routing
   * - 5
     - 261 tracks over on 253 edges, after a new quad netlist
     - the column had been snapped south onto the grid, which left 7.6 um
       below the last quad for the south edge's 200 pins and the
       frame-memory output stage (congestion at x 40 to 55, y 0 to 10 um)
     - the column is centred and then snapped north; 25 edges over by one
       track, with free tracks

Detailed routing ended with no violation in 31 s. At global route setup had
96 ps in hand and hold 11 ps.

Sign-off of slack and electrical
--------------------------------

``signoff run signoff/vborx.toml --only slack,electrical`` passed slack
(setup +94.6 ps, hold +3.2 ps) and failed electrical::

    fail slew/func/SS: 64 pins over; worst u_rx_core.g_lane[18].u_slice.word[38]$_DFF_P_/SE 0.6 ns (at most 0.32)

scan_en is held by case analysis, so no repair had buffered its nets by
place: one leaf of the tree that synthesis clustered drove flops of lanes 1,
3, 4 and 18. The ECO on the routed top now repairs those nets with
``repair_design -case_ports`` (667 buffers, 17 slew violations), along with
shift hold.

Whole sign-off and the SRAM read clocks
---------------------------------------

The whole sign-off of top 5 passed drc, lvs, routing, placement, grid,
electrical, slack and power, and failed these layout items::

    fail equiv macros: 20 of 3308 macro inputs differ from the synthesised netlist: g_lane[9].u_ram.u_mem/rclk, ...
    fail gatesim final/test=marker: ERROR: 8 alignment errors from 3 blocks with two extra markers
    fail clocks slew/func/TT: 106.66 ps (at most 60), u_rx_core.g_lane[18].u_slice.word[19]$_DFF_P_/CLK; 204 of 5532 pins over
    fail ir drop/VDD: 2.7194 % (at most 2.2), 19 mV at g_lane[5].u_ram.u_mem (62.5, 201.84)

The SRAM wrapper inverts cclk for the read port, and one INVx1 behind the
cclk mux drove all twenty read clocks. Hanging the pins straight on the
cclk tree dropped that inversion, so the routed top read the SRAMs on the
wrong edge, and the twenty 25 fF pins slowed the leaves they hung on. Each
read clock now gets an inverter of its own (INVx6), fed from the tree, and
the old inverter is removed. From a leaf the read path then missed setup by
58 ps (SRAM read 240 ps, and the falling edge is 84 ps slower than the
rising one through the tree), so the inverters tap the tree two levels above
its leaves.

.. list-table:: read clock tap, top
   :header-rows: 1

   * - run
     - tap
     - equiv
     - setup SS at global route (ps)
   * - top 5
     - leaf, no inverter
     - fails (20 pins)
     - +95.7
   * - top 6
     - leaf, INVx3
     - passes
     - -73.3 (sign-off -57.7)
   * - top 7
     - one level up, INVx6
     - 
     - -21.9
   * - top 8
     - two levels up, INVx6
     - 
     - -3.2

The IR drop is the top's power grid at the SRAMs, fed over the six M9 straps
alone; it was not worked on.

The ECO in two sessions
-----------------------

With the read clocks two levels up, sign-off found a new setup miss::

    fail setup/func/SS: -0.13133 ns, g_quad_reset[0].u_core_sync.stage[1]$_SDFF_PP0_/QN to u_link_ctrl.word_lock_q[2]$_SDFF_PP0_/D; 32 of 12774 endpoints miss

The path crosses the die through twelve buffers, six of them put in by the
ECO's repair of the scan enable's nets, which ran under the shift
constraints and so did not see the functional setup. The ECO now has a
functional session (``eco_func.tcl``: limits with ``-case_ports``, setup
and hold) ahead of the shift session (``eco.tcl``: hold alone). Setup then
passes (+17.2 ps), but the repair's rounds that mended the scan enable's
slew lost setup and were undone, so 28 SE pins stay over the slew limit
(0.48 ns at SS), and shift hold at the reset synchronizer missed by 0.6 ps
at FF, with the ECO's hold margin at 5 ps. With 12 ps (top 10) slack passes
at every corner and mode (setup +17.2 ps, hold +3.8 ps), and the SE slew is
the one electrical failure left.

Left open: the scan enable's tree (its buffers still follow synthesis's
clusters, so one leaf spans several lanes: rebuilding it by place before
the clock tree should cure it), the IR drop at the SRAMs, and a whole
sign-off of top 10.
Tops 11 to 14 take these up (`<top_11.rst>`_, `<top_12.rst>`_).
