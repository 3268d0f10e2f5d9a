Chip top: designed clock trunks and branch balance
==================================================

The core clock enters on the left at the height of the end-of-column band.
Its trunk runs along the band to the middle of the matrix and splits twice
into one tap above each of the four channels. Each tap drives three branches:
the pair's two double columns, the pair's two SRAM ``A_CLK`` pins, and a tap
net for the channel's flops. The control region's flops hang on their own tap
near the pad. The readout clock has the mirror image along the drain band from
the right pad, with a tap under each channel for its two ``B_CLK`` pins, the
channel's read pointers and the drain flops of that quarter. The tree builder
fills in only below the register taps (``-clk_nets``), with clusters of at
most 8 sinks. ``spi_sclk`` gets a plain tree from its pad.

Each branch is then measured at the slow corner: registers by their mean
arrival, a double column by its pin arrival plus the partition's insertion
(``max_clock_tree_path`` of its slow view, read at the pin's slew: 0.729 ns),
an SRAM pin by its arrival plus 0.95 ns of internal delay. Early branches get
delay cells at their root until each meets the latest branch of its clock.
After the tree the constraints are read again, so that port budgets count from
the mean register arrival.

Before and after
----------------

The first stock tree from the pads balanced the SRAM and partition pins with
the flops as plain sinks. It reached the core registers between 1.04 and
1.79 ns (skew 0.752 ns) and the readout registers between 1.10 and 1.87 ns
(0.777 ns). Hold repair then found 226 failing ends, the worst an SRAM data
pin at -0.719 ns, and the 298 hold buffers that it added took setup from
+0.642 to -0.062 ns.

The first designed trees balanced well, but setup fell to -1.84 ns at the
channels' write pointers. Legalization after the tree had moved cells by up to
1,400 um: the tree builder and repair put a new cell only where no region
fences it out, so a channel's buffers landed in the band or beyond the SRAM
row, and a ``buf_1`` drove 0.38 pF across the core. The regions now serve
global placement only and are released before the tree.

.. list-table::
   :header-rows: 1

   * - Tree (slow corner, placement estimate)
     - Skew core / readout (ns)
     - Insertion core / readout (ns)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Hold buffers
   * - stock tree from the pads
     - 0.752 / 0.777
     - 1.79 / 1.87
     - -0.063
     - +0.050
     - 298
   * - designed trunks, regions kept
     - 0.427 / 0.626
     - 2.15 / 2.09
     - -2.289
     - +0.104
     - 241
   * - designed trunks, regions released
     - 0.094 / 0.179
     - 1.92 / 2.00
     - +1.175
     - +0.108
     - 55

After routing and extraction (``build/viburnum/reports/route.clock.rpt``) the
SRAM pins sample between -0.06 and +0.09 ns of the mean register arrival of
their clock, and the double columns' registers within +0.02 ns, at both
corners. A few lines of that report::

    clock      corner registers     first      last      skew insertion
    clk_core   slow         548     1.647     1.812     0.165     1.812
    clk_ro     slow         541     1.607     1.855     0.248     1.855
    clock cells 311, largest clock fanout 8, hold buffers 66 of 934 um2, 0.65% of 143299 um2 of cells

.. list-table::
   :header-rows: 1

   * - Clock
     - Skew slow / fast (ns)
     - Insertion from the pad, slow / fast (ns)
   * - ``clk_core``
     - 0.165 / 0.057
     - 1.812 / 0.765
   * - ``clk_ro``
     - 0.248 / 0.099
     - 1.855 / 0.810
   * - ``spi_sclk``
     - 0.045 / 0.022
     - 0.758 / 0.323

Skew and insertion count the SRAM pins with their internal delay and each
double column's pin with its insertion.

Not checked
-----------

The partition's insertion is its view's, not flat timing through both netlists.
Skew was judged at the fast corner only in the report, not balanced there.
