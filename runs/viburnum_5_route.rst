Chip top: first routed layout and GDS
=====================================

This is the top's first run from synthesis to GDS on the double column's own
timing views, abstract and layout (724 flops, 168 x 846.72 um). The flow ran
as ``make viburnum-gds viburnum-picture`` in stages: floorplan with scan swap,
power grid with the analog pads' wires, placement with the stitched chains,
clock trees, global route with antenna diodes and repair, detailed route with
fill, and the GDS merge.

Results
-------

Setup is at the slow corner and hold at the fast one, functional mode, from
``build/viburnum/reports/STAGE.timing.txt``. Placement has ideal clocks, later
stages propagated clocks, and the routed stage extracted wires. The lanes are
left to the lane check.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS core / readout / SPI (ns)
     - Setup TNS (ns)
     - Hold WNS core / readout / SPI (ns)
     - Hold TNS (ns)
   * - placement
     - +1.034 / +0.726 / +5.552
     - 0
     - -0.256 / -0.009 / +0.148
     - -23.06
   * - clock tree
     - +1.377 / +1.641 / +5.903
     - 0
     - +0.104 / +0.106 / +0.160
     - 0
   * - global route
     - +0.804 / +1.322 / +5.903
     - 0
     - +0.104 / +0.106 / +0.160
     - 0
   * - detailed route
     - +1.166 / +1.540 / +5.973
     - 0
     - +0.076 / +0.133 / +0.149
     - 0

In shift mode the routed hold WNS is +0.076 ns and no setup end fails. The
lanes, one corner a session, have 0.885 / 1.246 ns of setup / hold margin at
slow and 0.707 / 2.324 ns at fast.

.. list-table::
   :header-rows: 1

   * - Item
     - Routed
   * - overflow after global route
     - none over the physical tracks (5 gcell edges over the Metal2 reserve)
   * - router DRC markers
     - 0
   * - antenna violations
     - 0 (445 diodes, 433 of them beside the double columns' pins and loads)
   * - signal wire
     - 787,057 um on Metal2 to Metal5
   * - top standard cells
     - 143,299 um2 without fill
   * - hold buffers
     - 66, 934 um2 (0.65%)
   * - design area
     - 2,053,846 um2, 67% of the core as the router counts it

GDS
---

The routed DEF is merged with the kit's cell, pad, bond pad and SRAM layouts
and the double column's GDS, then the kit's scripts add the seal ring in the
outer 70 um and metal fill on Metal1 to TopMetal2. Activ and poly fill were
left out, since on a die of this size that step is known to run for half an
hour and more. The picture is ``build/viburnum/layout.png``.

The kit's KLayout deck (main rules, extra rules left out, an hour on two
parts) found no spacing, width or enclosure fault. What it reported:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where and why
   * - Pad.fR on Metal2 to TopMetal2
     - 1,028
     - the kit's bond pads against its I/O cells, which the sign-off notes
       and does not count
   * - AFil.g, GFil.g
     - 1 each
     - global Activ and poly density, since that fill was left out
   * - M4Fil.h
     - 3
     - Metal4 under 25% in 800 um windows over the matrix, which the top's
       fill does not enter
   * - metal1_pin_Offgrid
     - 12
     - pin shapes inside the kit's sg13g2_Clamp_N15N15D and
       sg13g2_Clamp_P15N15D

Not checked
-----------

- The router's own estimate of static drop, with each rail fed at its pads,
  is 6.1 mV on ``VDD``, 5.1 mV on ``VSS`` and 16.3 mV on ``VDDA`` and
  ``VSSA`` (1.5% of 1.08 V). The sign-off's IR check has not been run.
- ``VDDA`` and ``VSSA`` reach the double columns only through the partition's
  pins (see the record on the analog pads), and the extraction still reports
  the analog pads' signal-type pins on supply nets, so its connection check
  is eased by the router's hook.
- LVS and the sign-off command have not been run on this layout.
- The flat utilization is 58.1% against 56 +- 2%.
- The scan shift simulation and the equivalence check of the routed netlist.
