Chip top: core enlarged to 56% flat utilization
===============================================

The first routed top used a core of 1,750.08 x 1,750.14 um, sized from the
plan's area estimate. With the real double column (84 um pixel pitch and
724 scan flops each) and the top's tie cells, scan flops and trees, the flat
utilization check read 58.1% on the placed and 59.0% on the routed database,
against 56 +- 2%.

Fix
---

The core now takes 3,714 sites by 472 rows (1,782.72 x 1,784.16 um), the side
that the routed flat area of 1,779,335 um2 needs at 56%, and the die grows from
2,490 to 2,525 um so that the pads keep their distance to the core. Every
other placement follows from the core by query, so nothing else was edited.

.. list-table::
   :header-rows: 1

   * - Figure
     - Core 1,750 um
     - Core 1,783 um
   * - flat utilization, routed
     - 59.0%
     - 56.8%
   * - setup WNS at slow, clk_core / clk_ro (ns)
     - +1.166 / +1.540
     - +1.078 / +1.153
   * - hold WNS at fast, clk_core / clk_ro (ns)
     - +0.076 / +0.133
     - +0.087 / +0.106
   * - register skew at slow, clk_core / clk_ro (ns)
     - 0.165 / 0.248
     - 0.160 / 0.342

The flat figure rose on the rerun (1,807,382 um2 against 1,779,335), mostly
in the double columns, whose cells were rebuilt with the configuration clock
gate change. It still lies inside the target band.

The rerun took 7 minutes from floorplan to GDS on 8 threads. Its GDS has not
yet been through the kit's DRC deck, and its readout skew rose by 0.09 ns,
which the clock report counts with the SRAM pins' internal delay.
