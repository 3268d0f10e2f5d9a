First synthesis and the choice of ROWS
======================================

Each level was synthesized on its own at the slow corner (1.08 V, 125 C) with
the kit's technology LEF for wire estimates. The double column was run with a
7.142 ns clock, 0.215 ns uncertainty and 5% derate, the front ends as black
boxes. The top was run with the double column as a black box.

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - Flops
     - Standard-cell area (um2)
   * - ``double_column`` (ROWS = 16)
     - 3,154
     - 724
     - 56,210
   * - ``viburnum`` own logic
     - 5,386
     - 1,154
     - 95,667
   * - chip, 8 double columns and the top
     - 30,618
     - 6,946
     - 545,347

The plan's rule sets ROWS to the allowed value whose total comes nearest
31,000 cells. ROWS = 16 gives 30,618. ROWS = 12 would remove one of the four
superpixels of each double column, about 790 cells each, and give about
24,300. ROWS therefore stays at 16.

Against the plan's estimates the double column is 7% smaller (3,400 planned)
and the top 11% larger (4,850 planned). The drain alone is 2,208 cells
against 900 planned, because it holds a synchronizer, a binary and a Gray
read pointer for each of the eight buffers, the head register and a
four-word output queue that the 2.5-cycle word rate needs.

The clock reaches 6,946 flops, plus 32 configuration clock gates and the
sixteen SRAM clock pins.

Not yet checked: the cell counts after scan insertion, the clock tree and
repair, which add to both levels.
