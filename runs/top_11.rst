Top 11: scan enable tree by place, SRAM grid
============================================

Built with ``make layout`` (8 threads, 5 minutes; the quad was rebuilt from
its clock tree and came out identical) and judged with
``signoff run signoff/vborx.toml --only slack,electrical,clocks,ir``.

Scan enable tree
----------------

Top 10 left 28 scan enable pins over the slew limit in sign-off's
electrical check (0.48 ns at SS, against 0.32). scan_en is held by case analysis in both modes, so no repair before the
routed ECO buffered its net by place, and the tree that came into the
clock tree stage had leaves that spanned several lanes. Before the clock
tree the flow now removes the tree's buffers (550), puts a buffer at the
port, and buffers the net again from the cells' places with the constant
lifted for that repair alone (``scan_enable.tcl``, 20% slew margin). The
new tree has 209 buffers.

Power grid at the SRAMs
-----------------------

Top 10's drop map (``ir/VDD.voltage.csv``) showed every SRAM 16 to 19 mV
down, against 3 to 13 mV for the cells around them. Each SRAM draws about
14 mA. Its current leaves the M4 bars through two-cut vias into the M5
straps, and about 20 two-cut M5 to M6 vias; the M6 straps (one pair every
5.4 um) then carry it up to 5 um sideways to the nearest M7 pair. Over each
SRAM the grid now has an M6 pair every 2.16 um and an M7 pair every 5.4 um
of its own, joined to the core grid's M5 and M8.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - top 10
     - top 11
   * - electrical
     - fails (28 SE pins, 0.48 ns)
     - passes (worst 0.25 ns)
   * - setup SS (ps)
     - +17.2
     - +14.0
   * - hold (ps)
     - +3.8
     - -2.8 (removal, shift, FF)
   * - clock slew TT (ps, at most 60)
     - 106.7 (top 5)
     - 26.1
   * - drop VDD
     - 2.72%, 19.0 mV
     - 2.53%, 17.7 mV
   * - drop VSS
     - 2.80%, 19.6 mV
     - 2.74%, 19.2 mV
   * - global route overflow
     - 27 tracks
     - 184 tracks on 183 edges
   * - DRC
     - 0
     - 0

The clock slew at TT that top 5 failed came from the SRAM read clocks on the
leaves; with the inverters two levels up it passes with no change to the
tree. The new overflow (109 of the edges on M6) lies at x 55 to 60 um, the
SRAMs' pin side, where the denser M6 straps take tracks; detailed routing
still ended with no violation.

Slack failed by a few picoseconds in shift at FF::

    fail removal/shift/FF: -0.002849 ns (at least 0), crst_n to u_crst_sync.stage[0]$_DFF_PN0_/RESETN
    fail hold/shift/FF: -0.000478 ns (at least 0), lockn_in to u_link_ctrl.u_lockn_in_sync.stage[0]$_SDFF_PP1_/D

The ECO's shift session had read +13.3 ps there, with both corners loaded.

The drop fell by 4 mV at most SRAMs but stayed at 17.7 mV (VDD) at lane 5
and 19.2 mV (VSS) at lane 13. There the current now climbs to M8 within the
SRAM, and M8 carries it up to 7 um to the nearest M9 pair (16.2 um pitch),
with only one M8 pair of each net over some SRAMs.
