Chip top: SRAM channels widened to 64 um for global routing
===========================================================

Each pair of SRAMs faces a channel that holds the pair's two end-of-column
units and read pointers. Everything between the SRAMs and the rest of the core
runs down it: 64 read-data wires to the drain band, the pointers both ways, the
column outputs from the band, the resets and frame number. Over the SRAMs only
Metal5 is open, and it runs across, so the channel's vertical tracks on Metal2
and Metal4 carry all of it.

Cause
-----

The first global route, with 40 um channels and the usual reserves (0.65 on
Metal2, 0.5 on Metal3, 0.15 above), ended with congestion. The router put 5%
of the die over what detailed routing can fill, up to 216% near
(1354, 1181) um at the top of the channels, where 550 nets had to cross an
area with 664 tracks across its edge.

The congestion report put the overflow on vertical edges down the whole height
of every channel, worst at the channel mouths under the band. Even with no
reserve at all, 915 gcell edges stayed over, so the channel itself was too
narrow. Each trial below routed the placed and clock-built database of that
floorplan, with no other change.

.. list-table::
   :header-rows: 1

   * - Channel (um)
     - Band (um)
     - Reserve Metal2 / Metal3 / Metal4 / Metal5
     - Overflowing gcell edges
   * - 40
     - 60
     - 0.65 / 0.5 / 0.15 / 0.15
     - failed: the router stopped on congestion
   * - 40
     - 60
     - 0 / 0 / 0 / 0
     - 915
   * - 56
     - 60
     - 0.3 / 0.3 / 0.1 / 0.1
     - 3,642
   * - 64
     - 60
     - 0.3 / 0.3 / 0.1 / 0.1
     - 2,105
   * - 64
     - 90
     - 0.15 / 0.1 / 0.05 / 0.05
     - 410 (488 with the 60 um band)
   * - 64
     - 60
     - 0.1 / 0.05 / 0 / 0
     - 124
   * - 64
     - 60
     - 0.1 / 0 / 0 / 0, 100 rounds
     - none over the physical tracks

Fix
---

- The channels are 64 um wide. The pair pitch grows from 319.94 to 343.94 um,
  so the SRAM row is 1,370 um wide and each SRAM still lies 57% or more under
  its own double column. The floorplan check now looks for the facing SRAM
  within 80 um.
- A taller band did not help, so the band stays at 60 um.
- Global routing keeps a tenth of Metal2 for the cells' pins and no reserve
  elsewhere.

In the routed run 7 gcell edges went over the reserve on Metal2, all within
their physical tracks, and detailed routing ended with no violation.

Not checked
-----------

The specification still gives the channel as about 40 um and the SRAM row as
1,274 um, and its design review table has no row for this change. The
flat utilization is 58.1% against 56 +- 2% (floorplan check), which the
channels do not change: the core area is the same, and the miss comes from the
measured double column (109,140 um2 each) and the top's scan flops and SRAM
tie cells.
