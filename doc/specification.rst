Viburnum-ROC specification
==========================

Viburnum-ROC reads a hybrid pixel sensor of 16 x ``ROWS`` pixels in IHP
SG13G2, with ``ROWS`` = 16. Every pixel records the first hit of a frame as a
time of arrival (TOA) and a time over threshold (TOT). Eight double columns
each move one hit per core cycle to their end-of-column logic, which writes it
into one two-port 256 x 32 SRAM per double column. The drain, in the readout
clock domain, merges the eight buffers in frame order, puts a header in front
of every frame and sends the words on eight SDR lanes with a forwarded clock.

The chip has two levels. ``double_column`` is a hardened partition placed
eight times. ``viburnum`` is the top, with the pad ring, the end-of-column
logic, the SRAMs, the drain and the control logic. What is seen at the pins
and in the registers is specified in :doc:`interface`, and the modules, their
ports and their instance names in :doc:`units`. This note gives the
floorplan, the clocking and the budgets, with the main sizes derived.

Sizes and figures now come from runs where one has measured them, and each
names its run: a run record by its title, or a report file with its date.
The table of runs lists them all. Two runs are cited so often that they get
short names here:

- the whole sign-off run of the double column, on its routed database of
  2026-12-20 (``build/signoff/double_column/report.json``), in which every
  check passed except the figure record,
- the rerun of the top at the enlarged core, whose reports and databases are
  dated 2026-12-20 17:08 to 17:09 (``build/viburnum/``).

Two kinds of figure are marked:

- (estimate) for a figure that rests on the front-end abstract, on a
  typical-only analysis, or on counts that no run has made,
- (plan) for a figure that no run has measured yet and that still stands as
  planned.

Units
-----

The plan's cell estimates by unit are kept below for reference. The runs
count cells by level only.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Cells (plan)
   * - ``pixel_frontend``
     - double column
     - none
     - 32 macros per double column
   * - ``pixel``
     - double column
     - core
     - 95 each
   * - ``superpixel``
     - double column
     - core
     - 15 each
   * - ``column_arbiter``
     - double column
     - core
     - 300
   * - ``end_of_column``
     - top
     - core
     - 300 each
   * - ``hit_buffer``
     - top
     - core and readout
     - one SRAM each
   * - ``frame_sequencer``
     - top
     - core
     - 100
   * - ``drain``
     - top
     - readout
     - 900
   * - ``lane_serializer``
     - top
     - readout
     - 300
   * - ``spi_slave``, ``register_file``
     - top
     - SPI and core
     - 700
   * - ``config_loader``
     - top
     - core
     - 150
   * - ``clock_reset``
     - top
     - all
     - 50
   * - pad cells, SRAM ties
     - top
     - none
     - 250

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - Flops
     - Cell area (um2)
     - Run
   * - double column, synthesized
     - 3,154
     - 724
     - 56,210
     - First synthesis and the choice of ROWS
   * - double column, synthesized for sign-off
     - 3,195
     - 724
     - 56,629
     - whole sign-off run of the double column, and for the area
       ``build/double_column/synth/area.txt`` (2026-12-20 17:08) less the
       front ends
   * - double column, routed (fill aside)
     - 3,622
     - 724
     - 71,493
     - same run
   * - top's own logic, synthesized
     - 5,386
     - 1,154
     - 95,667
     - First synthesis and the choice of ROWS
   * - top's own logic, routed (fill aside)
     - 9,370
     - 1,154 and 6 lockup latches
     - 145,306
     - flat utilization check on ``build/viburnum/route.def``
       (2026-12-20 17:09)
   * - chip, synthesized
     - 30,618
     - 6,946
     - 545,347
     - First synthesis and the choice of ROWS
   * - chip, routed (fill aside)
     - 38,346
     - 6,946
     - 717,248
     - the two routed rows above, with eight double columns

The double column came out 7% under the plan's 3,400 cells and the top 11%
over its 4,850. The drain alone is 2,208 cells against 900, because it holds a
synchronizer, a binary and a Gray read pointer for each of the eight buffers,
the head register and a four-word output queue. Routing adds the scan flops'
larger cells, the clock trees, repair buffers and antenna diodes.

Matrix rows
-----------

``ROWS`` must be a multiple of 4, because a superpixel is 2 x 4 pixels, and a
double column can hold at most 32 pixels, because the hit word carries a 5-bit
pixel index. Of the accepted range of 12 to 20 rows this leaves 12 and 16.

``ROWS`` is the allowed value whose synthesized total comes nearest 31,000
cells. The first synthesis gives 30,618 cells at 16 rows. At 12 rows each
double column loses one of its four superpixels, about 790 cells, which gives
about 24,300. ``ROWS`` is therefore 16, and every size below is for 16 rows.

Pixel and double column
-----------------------

The double column follows the scheme of the reference thesis "Electronic
systems for radiation detection in space and high energy physics
applications", sections 5.2.1 and 5.5. The front ends of the two pixel
columns sit on the outer edges, mirrored, and the digital logic of both pixel
columns is merged in one strip between them.

The pitch in y is 14 cell rows, 14 x 3.78 um = 52.92 um. The front end is
50 um tall, which leaves 2.92 um between front ends.

The pitch in x is set by the digital strip, which must hold the cells of its
pixels at about 70% density::

   p_x = 25 um + A_px / (0.70 x 52.92 um)

Here ``A_px`` is the standard-cell area of a double column divided by its
2 x ``ROWS`` pixels, so it includes each pixel's share of the superpixel and
the arbiter. Scan flops are part of it, because every flop is swapped for its
scan twin after the floorplan.

.. list-table::
   :header-rows: 1

   * - Step
     - Area (um2)
     - ``p_x`` (um)
   * - synthesized double column (First synthesis and the choice of ROWS)
     - 56,210
     - 72.4
   * - with 724 scan flops, 14.5 um2 each larger (sg13g2_sdfrbpq_1 against
       sg13g2_dfrbpq_1)
     - 66,720
     - 81.3
   * - as placed, with placement buffers
     - 69,140
     - 83.3

The pitch is 84 um, the placed figure rounded up to a whole micron. The
double column is then 168 um or 350 placement sites wide. The plan's 75 to
80 um assumed 18.5 um2 a cell before scan. At 78 um the strip would be 106 um
wide and the placed cells would fill 81% of its rows.

At 84 um the placed cells fill 69% of the strip as the formula counts it. The
rows are narrower than the 118 um strip, 113.28 um, because they keep 1.92 um
from each front end, and the first and last rows are removed. The floorplan
check of the double column gives 72.7% of the rows (69,140 of 95,060 um2,
``build/double_column/logs/check_floorplan.log``, 2026-12-20 15:35), and the
routed partition fills 75% of them with 71,493 um2 (whole sign-off run).

.. list-table::
   :header-rows: 1

   * - Size
     - Value
     - Basis
   * - pixel pitch
     - 84 x 52.92 um
     - placed area, as above
   * - double column
     - 168 x 846.72 um
     - 350 sites by 224 rows (whole sign-off run)
   * - digital strip
     - 118 um wide
     - 168 um less two front ends of 25 um
   * - matrix
     - 1,344 x 846.72 um, 1.138 mm2
     - eight abutting double columns
   * - front ends
     - 256 of 25 x 50 um, 0.320 mm2
     - abstract

The partition has its signal pins on the bottom edge, ``bias[2:0]`` on the
top edge facing the bias pads, and ``VDD``, ``VSS``, ``VDDA`` and ``VSSA`` on
TopMetal1 stripes along its length.

Bump pads
~~~~~~~~~

Each pixel has a 20 um sensor bump pad on TopMetal2, centred on the pixel.
The centres then lie at ``p_x / 2`` and ``3 p_x / 2`` inside each double
column, so the pads form one uniform 84 x 52.92 um grid across double column
boundaries, at the pitch the sensor follows. The gaps between pads are 64 um
in x and 32.92 um in y.

The pad is joined to its front end by a reserved TopMetal2 link that runs
from the pixel centre to the sensor via stack at the front end's centre,
29.5 um apart. The top's TopMetal2 straps run in the 32.92 um gaps between
rows of pads, so they never cross a link.

Pads centred on the front ends would not work. The front ends of neighbouring
double columns are 25 um apart centre to centre, which leaves 5 um between
their pads, and the pad pitch would alternate between 143 um and 25 um.

Front-end abstract
~~~~~~~~~~~~~~~~~~

The front end is a 25 x 50 um black box with a LEF, Liberty and stub
written by the project. Its pins are ``disc`` (output), ``trim[3:0]``,
``mask`` and ``test`` (inputs), ``bias[2:0]`` (analog), ``VDDA`` and
``VSSA``. ``test`` is ``test_pulse`` gated by the pixel's mask bit.

- Metal1 to Metal3 are blocked over the whole outline.
- The sensor via stack at the centre of the outline is covered by
  obstructions on Metal4, Metal5 and TopMetal1, each as large as the stack
  plus that layer's spacing, so that no signal wire reaches the sensor input.
- The double column's TopMetal1 supply stripes run beside the via stacks and
  never over them.
- Each front end draws 25 uA from ``VDDA`` (0.030 mW at 1.2 V).

Floorplan
---------

Core
~~~~

The core is sized for 56% utilization counted flat, that is the standard
cells of both levels, the SRAMs and the front ends over the core area. The
figures below are those of the top's rerun at the enlarged core, measured by
the flat utilization check on ``build/double_column/final.def`` (2026-12-20
17:08) and ``build/viburnum/route.def`` (2026-12-20 17:09).

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Basis
   * - double column cells
     - 571,942
     - 8 x 71,493, routed, fill aside
   * - front ends
     - 320,000
     - 256 x 25 x 50 um
   * - top cells
     - 145,306
     - routed, fill aside
   * - SRAMs
     - 770,133
     - 8 x 702.83 x 136.97 um
   * - total
     - 1,807,382
     -
   * - core
     - 3,180,658
     - 1,782.72 x 1,784.16 um
   * - flat utilization
     - 56.8%
     - within 56 +- 2%

The plan's core of 1,750 x 1,750 um did not hold the measured design. On the
placed top the floorplan check gave 58.1% flat (1,779,335 um2,
``build/viburnum/reports/floorplan_check.txt.log``, 2026-12-20 16:07), and the
routed top 59.0% (flat utilization check, 2026-12-20, on the database of
15:31). A double column with its front ends came to 109,140 um2 against the
plan's 102,800, and the top added its scan flops and the SRAMs' tie cells.

The new core is sized from the placed figure, 1,779,335 um2 / 0.56 =
3.177 mm2, as the nearest square of whole sites and rows above it:
3,714 sites of 0.48 um by 472 rows of 3.78 um. The core is 1.44 um taller
than it is wide for that reason. The routed design measures 28,047 um2 more
than the placed one it was sized from (the double column's routed cells, and
the top's clock trees, repair buffers and antenna diodes), which brings the
flat figure to 56.8%.

The router counts each double column at its full footprint and reports
2,053,431 um2, 65% of this core (``build/viburnum/reports/route.area.rpt``,
2026-12-20 17:09). The 56% is the flat figure only.

Die
~~~

The die is the core plus, on each side, a core margin, the pad cells, the
bond pads and the seal ring.

.. list-table::
   :header-rows: 1

   * - Part
     - um
     - Basis
   * - core
     - 1,782.72 x 1,784.16
     - as above
   * - core margin
     - 51 in x, 50 in y, per side
     - core ring on TopMetal1 and TopMetal2 and the wires from the pad pins
   * - pad cells
     - 180 per side
     - sg13g2 I/O cells of 80 x 180 um, corner cells of 180 x 180 um
   * - bond pads
     - 77 per side
     - 70 x 70 um pads on 7 um of exit metal outside the I/O cells
   * - seal ring and edge
     - 63 per side
     - the PDK's seal ring, 32.2 to 36.4 um from the edge
   * - die
     - 2,525 x 2,525
     - 6.38 mm2

The pads stand 140 um inside the die edge. A bond pad's opening keeps
28.7 um from the seal ring, above the 25 um that the PDK recommends for wire
bonding. The I/O cell's pad metal ends 3 um inside the cell, so the 7 um of
exit metal that the PDK asks beyond the opening is drawn between the two, and
no TopVia2 lies under the opening. Each side has 2,525 - 2 x 320 =
1,885 um between its corner cells for 16 pads of 80 um (1,280 um), which
leaves 605 um of I/O filler per side, about 35 um between pads. The
enlargement grew the die from the plan's 2,490 um by 35 um a side, 2.8% in
area.

Vertical stack
~~~~~~~~~~~~~~

The core is arranged along the data flow, from the top down. The heights are
those of the rerun's floorplan (``build/viburnum/logs/floorplan.log``,
2026-12-20 17:08).

.. list-table::
   :header-rows: 1

   * - Band
     - Height (um)
     - y in the die (um)
   * - matrix
     - 846.72
     - 1,307.88 to 2,154.60
   * - end-of-column band
     - 60.00
     - 1,247.88 to 1,307.88
   * - SRAM row, SRAMs rotated by 90 degrees
     - 702.83
     - 544.57 to 1,247.40
   * - drain band
     - 174.13
     - 370.44 to 544.57
   * - total, with 0.48 um of row rounding under the band
     - 1,784.16
     -

- The matrix is centred at the top of the core, under the sensor, from
  x = 590.40 to 1,934.40 um.
- The end-of-column band holds the fan-out of the column registers, the close
  and TOT-enable broadcast, and the AND of the eight ``column_done``. It
  carries the core clock trunk from the left pad.
- The SRAM row holds the eight SRAMs in four mirrored pairs, described below.
  Rows keep 2 um from every macro, in place of the plan's 10 um halos.
- The drain band holds the drain and the serializer next to the lane pads and
  carries the readout clock trunk from the right pad. It takes the height that
  the plan kept as spare.
- The left side, 186 um up to 20 um short of the SRAM row, holds the
  sequencer, the SPI slave, the register file and the config loader in one
  region next to their pads. The strip on the right, 206 um wide, has no
  region of its own.

SRAM row
~~~~~~~~

The SRAMs are 136.97 x 702.83 um after rotation, R90 on the left of a pair
and MXR90 on the right, so that the pins of a pair face a common channel. The
channel holds the pair's two ``end_of_column`` units and the drain's read
pointers of those two buffers. It runs the full height of the row, because the
data pins are spread along the whole 702.83 um edge while the clock and
address pins sit near its middle (``A_CLK`` at 366 um and ``B_CLK`` at 337 um
along the edge).

The channels are 64 um wide. Everything between a pair and the rest of the
core runs down its channel: 64 read-data wires to the drain band, the pointers
both ways, the column outputs from the band, the resets and the frame number.
Only Metal5 may cross an SRAM, and it runs across, so the channel's vertical
tracks on Metal2 and Metal4 carry all of it. With the plan's 40 um channels the
first global route overflowed along every channel, worst at the channel mouths
under the band (Chip top: SRAM channels widened to 64 um for global routing).

.. list-table::
   :header-rows: 1

   * - Size
     - um
   * - pair, 2 x 136.97 + 64
     - 337.94
   * - pair pitch, with 6 um between pairs
     - 343.94
   * - SRAM row, 4 x 343.94 - 6
     - 1,369.76
   * - overhang past the matrix, each side
     - 12.88

The pair pitch is 7.94 um more than two double columns (336 um). Each SRAM
still lies at least 90% under its own double column, and no SRAM centre is
more than 28.4 um off its double column's centre line (SRAMs 0 and 7).

Global routing keeps a tenth of Metal2 for the cells' pins and no reserve on
the other layers. In the rerun 8 gcell edges went over that reserve, all within
their physical tracks, and detailed routing ended with no violation
(``build/viburnum/logs/route.log``, 2026-12-20 17:09).

.. code-block:: text

   +--------+---------------------------------------------+--------+
   |        |   matrix, 8 double columns, 1,344 x 847     |        |
   |  left  +---------------------------------------------+ right  |
   |        |   end-of-column band, 60                    |        |
   | seq,   +---------------------------------------------+        |
   | SPI,   | [S0|ch|S1] [S2|ch|S3] [S4|ch|S5] [S6|ch|S7] |        |
   | regs,  |   SRAM row, R90 pairs, 64 um channels, 703  |        |
   | config +---------------------------------------------+        |
   |        |   drain band, 174                           |        |
   +--------+---------------------------------------------+--------+
     clk_core enters on the left, clk_ro on the right, lanes at the bottom

Routing and grid
~~~~~~~~~~~~~~~~

Signals route on Metal2 to Metal5, and only on Metal5 over the SRAMs. The
grid uses Metal1 followpins, Metal5 straps, TopMetal1 and TopMetal2, with a
TopMetal2 ring fed from the pads. The SRAMs' Metal4 supply pins are reached
by Metal5 straps over them. The double columns carry their four supplies on
TopMetal1 stripes, and the top's TopMetal2 straps cross them between the rows
of bump pads. Each row boundary holds a set of two 7.5 um straps 5 um apart,
20 um in all, which keeps 6.46 um from the bump pads on either side; the
ring's TopMetal2 lines are 10 um wide and 5 um apart. TopMetal2 lines wider
than 5 um that run side by side for over 50 um keep 5 um apart (the PDK's
recommended rule TM2.bR), which ``make check-tm2-spacing`` checks on the
chip's GDS.

The analog pads bring their pad out on signal-type pins, so the grid does not
join them by itself. Each ``VDDA`` and ``VSSA`` pad gets a Metal2 landing on
its ``pad`` pin with a bar to ``padres``, a via stack up to TopMetal1, and a
TopMetal1 strap under the ring to the top end of the nearest double column
stripe of the same net (Chip top: front-end supply joined to its pads). The
two rails therefore reach the double columns only through the partition's
pins. A top-level strap with its own via to each stripe would remove that.

Pads
~~~~

The die has 16 pads a side, 64 in all, on the PDK's I/O cells and bond pads.
The pad list is in :doc:`integration` (Bond pads).

.. list-table::
   :header-rows: 1

   * - Side
     - Signal and analog pads
     - Core supply
     - I/O supply
     - Total
   * - bottom
     - 9, the lanes and ``lane_clk`` (IOPadOut30mA, 8 pF)
     - 4
     - 3
     - 16
   * - left
     - 8, core clock, SPI, reset, shutter and test pulse
     - 5
     - 3
     - 16
   * - right
     - 8, readout clock, scan and test pins, ``buf_full``
     - 5
     - 3
     - 16
   * - top
     - 7, ``bias[2:0]``, ``VDDA`` x2 and ``VSSA`` x2 (IOPadAnalog)
     - 6
     - 3
     - 16

The core supply pads are 10 ``VDD`` and 10 ``VSS``, the I/O supply pads 6
``IOVDD`` and 6 ``IOVSS``. The scan outputs share ``lane_data[3:0]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Period
     - Reaches
   * - ``clk_core``
     - left
     - 7.142 ns (140 MHz)
     - pixels, superpixel configuration gates, column arbiters, end of column,
       SRAM port A, frame sequencer, register file, config loader
   * - ``clk_ro``
     - right
     - 10 ns (100 MHz)
     - drain, lane serializer, SRAM port B
   * - ``spi_sclk``
     - left
     - 50 ns (20 MHz)
     - SPI slave
   * - ``lane_clk``
     - bottom, output
     - 10 ns
     - generated from ``clk_ro``, inverted and delayed by two delay cells,
       drives only its pad

The three input clocks are mutually asynchronous. The TOT enable is a
one-cycle tick in the core domain and not a divided clock, so a double column
has a single clock pin. The clock gates (``clock_gate`` on sg13g2_slgcp_1)
are the superpixels' configuration gates, enabled by ``config_shift``, and
one counter gate in each pixel for its hit, TOA and TOT flops, enabled while
any of them can change (Units and their signals, Double column). Both are
open in scan shift.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released by
     - Clears
   * - ``core_rst_n``
     - ``rst_n`` or the core soft reset
     - ``reset_sync`` on ``clk_core``
     - double columns except their configuration chains, end of column,
       sequencer, config loader
   * - ``chip_rst_n_core``
     - ``rst_n``
     - ``reset_sync`` on ``clk_core``
     - register file, configuration chains (``config_rst_n``)
   * - ``readout_rst_n``
     - ``rst_n`` or the readout soft reset
     - ``reset_sync`` on ``clk_ro``
     - drain, lane serializer
   * - ``spi_rst_n``
     - ``rst_n``
     - no synchronizer
     - SPI slave, which ``spi_cs_n`` high also clears
   * - ``core_buffer_hold``, ``readout_buffer_hold``
     - either side in reset
     - synchronizer in each domain
     - both sides of every buffer

Every ``reset_sync`` asserts asynchronously and releases after two edges of
its own clock. In test mode the synchronizers are bypassed. The SPI slave has
no synchronizer, because ``spi_sclk`` is idle while ``spi_cs_n`` is high, and
the time from ``spi_cs_n`` falling to the first rising edge is checked as
recovery.

The two soft resets are pulses of 16 core cycles from counters in the
register file, which the pulses do not reset, so a pulse can neither cut
itself short nor start again. The register file and its handshake are on
``rst_n`` only. A readout soft reset of 16 core cycles (114 ns, or 100 ns in
the 160 MHz grade) spans at least 10 readout cycles, so its synchronizer
always sees it.

A reset of either side holds both sides of every buffer until both have left
reset, with the pointers at 0, so the buffers are emptied together. After the
hold every ``end_of_column`` drops the hits it is given and writes no marker
until one core cycle after the next frame opens. It then loads its frame
number from the sequencer. The drain takes the frame number from the first
word of buffer 0, or in release 1.3 of the lowest-numbered unmasked buffer.
Ending the discard at the opening edge itself is not enough.
If the hold ends as frame F closes with 32 hits pending in column 7 and the
other columns empty, column 7's last hit of F reaches port A at the edge that
opens F+1 and its marker one edge later. With the discard ended at the open,
buffer 7 would start on F while the others start on F+1.

What a reset of one domain alone does at the ports is given in
:doc:`interface` (Resets).

Core clock grades
~~~~~~~~~~~~~~~~~

The die is signed off at two core clock grades on one layout: 140 MHz, the
main target, and 160 MHz (6.25 ns, 0.188 ns of setup uncertainty, 50 ps of
hold). ``clk_ro``, ``spi_sclk``, ``lane_clk``, the scan clocks, the outline and
every other limit are the same in both. Each level has a sign-off
configuration for each grade (``signoff/LEVEL.toml`` and
``signoff/LEVEL_160.toml``), which share one body and differ in the locked
limits, the functional SDC and the design description, whose core period the
testbench and the power workload run at. The grade's SDCs and descriptions are
written from the 140 MHz ones by ``scripts/grade_sdc.py`` and
``scripts/grade_design.py``, which change only the core clock, so every port
budget keeps its share of the period and every crossing bound is one core
period.

The flow builds both levels with the 160 MHz constraints, from synthesis to
the ECO stage, so that repair works against the faster clock, and the 140 MHz
configurations sign off the same databases. The cycle figures are the same in
both grades: 38 cycles of dead time, 37 of fill and 2.5 readout cycles per
word. Their times, and the TOA bin and range, are given in :doc:`interface`
(Core clock grades). The release 1.1 layout already met 6.25 ns in every path
class (run record "The release 1.1 layout at 160 MHz").

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - ``clk_core``, ``clk_ro`` and ``spi_sclk`` at 25 MHz, in phase, from the
       tester

Both modes are timed. In ``shift`` the reset synchronizers are bypassed, so
``rst_n`` is held high. Capture (``test_mode`` high, ``scan_en`` low) runs at
the shift clock and is not timed as a mode of its own. Flops that take data
from another domain are masked in capture.

Clock tree
----------

The budgets, at every corner:

- skew at most 0.6 ns within each domain, with SRAM clock pins counted with
  their internal delay,
- insertion at most 3.5 ns from the clock pad,
- uncertainty 3% of the period for setup and 50 ps for hold,
- at most 8 sinks on a clock net,
- hold buffers under 8% of the standard-cell area.

SRAM internal delay
~~~~~~~~~~~~~~~~~~~

The SRAM samples its data and address pins well after the edge at its clock
pin. The PDK's Liberty for RM_IHPSG13_2P_256x32_c2_bm_bist gives, at small
slews:

.. list-table::
   :header-rows: 1

   * - Pins
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Sampled after the pin's edge (ns)
   * - ``A_DIN``
     - slow
     - -0.90
     - 1.01
     - 0.90 to 1.01
   * - ``A_DIN``
     - fast
     - -0.28
     - 0.39
     - 0.28 to 0.39
   * - ``A_ADDR``, ``B_ADDR``
     - slow
     - -0.72
     - 0.83
     - 0.72 to 0.83
   * - ``A_ADDR``, ``B_ADDR``
     - fast
     - -0.22
     - 0.33
     - 0.22 to 0.33
   * - ``A_WEN``, ``A_MEN``, ``B_MEN``
     - slow
     - 0.33
     - 0.35
     - like a flop

The tree counts an SRAM clock pin at its arrival plus the centre of the data
pins' window, 0.95 ns at slow and 0.33 ns at fast, and balances it against
the mean arrival at the flops of its clock, so that the SRAM samples like
those flops. In the rerun the ``A_CLK`` pins arrive 0.88 to 0.89 ns from the
pad at slow and the ``B_CLK`` pins 0.87 to 0.88 ns. Counted with their
internal delay they sample between +0.026 and +0.063 ns of the mean register
arrival at slow, and between -0.060 and -0.041 ns at fast
(``build/viburnum/reports/route.clock.rpt``, 2026-12-20 17:09). The plan
expected about 0.1 ns at fast.

Port B has no data input, and the address pins of both ports sample earlier
than ``A_DIN``. The project's clock report counts each SRAM clock pin at the
middle of its address pins' window at the real slews, about 0.55 ns at slow
and 0.2 ns at fast. It therefore sees the SRAM pins about 0.4 ns earlier than
the tree does, and its skew is the larger of the two counts (Clock figures,
below). Setup and hold at the SRAM pins are timed from the SRAM's Liberty and
depend on neither count.

The enable pins sample like a flop, so the early clock turns their 0.35 ns of
hold into slack and costs them setup. The worst readout paths of the rerun end
at the ``B_MEN`` pins, with 1.153 ns of setup slack at slow.

The fast SRAM library is characterized at -55 C and the cells' at -40 C. The
fast corner pairs the two, as the PDK has no other.

Trees
~~~~~

The core clock enters on the left at the height of the end-of-column band. Its
trunk runs along the band to the middle of the matrix and splits twice into
one tap above each of the four channels. Each tap drives three branches: the
pair's two double columns, the pair's two ``A_CLK`` pins, and a tap for the
channel's flops. The control region's flops hang on their own tap near the
pad. The readout clock is the mirror image along the drain band from the right
pad, with a tap under each channel for its two ``B_CLK`` pins, the channel's
read pointers and the drain flops of that quarter. ``spi_sclk`` gets a plain
tree from its pad.

The tree builder fills in only below the taps, with clusters of at most 8
sinks. Each branch is then measured at slow (registers by their mean arrival,
a double column by its pin arrival plus the insertion of its timing view, an
SRAM pin plus its internal delay), and early branches get delay cells at their
root until they meet the latest branch of their clock. A stock tree from the
pads left 0.75 ns of skew in each domain and needed 298 hold buffers (Chip
top: designed clock trunks and branch balance).

.. list-table::
   :header-rows: 1

   * - Domain
     - Sinks
     - Run
   * - core, top registers
     - 548, with 8 ``A_CLK`` pins and 8 double column pins
     - ``route.clock.rpt`` of the rerun
   * - core, inside one double column
     - 724 flops, 4 configuration and 32 counter clock gates
     - whole sign-off run of the double column
   * - readout
     - 541 registers, with 8 ``B_CLK`` pins
     - ``route.clock.rpt`` of the rerun
   * - SPI
     - 71 registers
     - ``route.clock.rpt`` of the rerun

The chip's clocks reach 6,946 flops, 288 clock gates and 16 SRAM clock pins
(First synthesis and the choice of ROWS). The top's trees have 318 clock
cells, and no clock net drives more than 8 sinks.

Inside the double column the registers see a mean arrival of 0.817 ns at slow
and 0.336 ns at fast from the partition's clock pin, with 0.132 ns of skew at
slow across its port registers (whole sign-off run). Its slow timing view
gives 0.857 ns of insertion and its fast view 0.364 ns, and the top balances
the partition's pin with those.

Clock figures
~~~~~~~~~~~~~

Measured on the rerun's routed database with extracted parasitics, one row a
count. The router's count takes registers only, with the SRAM and double column
pins compared separately. The clock report counts every pin, the SRAM pins at
their address window.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Skew, registers (ns)
     - Skew, clock report (ns)
     - Insertion from the pad (ns)
   * - ``clk_core``
     - slow
     - 0.160
     - 0.590
     - 1.850
   * - ``clk_core``
     - fast
     - 0.061
     - 0.291
     - 0.792
   * - ``clk_ro``
     - slow
     - 0.342
     - 0.543
     - 1.854
   * - ``clk_ro``
     - fast
     - 0.143
     - 0.260
     - 0.809
   * - ``spi_sclk``
     - slow
     - 0.026
     - 0.014
     - 0.732
   * - ``spi_sclk``
     - fast
     - 0.013
     - 0.005
     - 0.315

The register counts are from ``build/viburnum/reports/route.clock.rpt`` and
the clock report's from the clock report script on ``build/viburnum/route.def``
(both 2026-12-20 17:09). The insertion is the larger of the two counts. Every
figure is inside the 0.6 ns and 3.5 ns limits, but by the clock report's count
the core clock has 10 ps of skew to spare at slow. The double column pins,
with their insertion, land within 0.007 ns of the mean register arrival at
both corners. The plan had estimated 2.9 ns of insertion.

Release 1.1 added a counter clock gate to every pixel. Each gate is placed
at the centre of its 14 flops before the tree is built, and the tree builder
balances the gated branches against the free ones with the gate's delay
counted. Inside the double column the registers then arrive at 0.962 to
1.074 ns at slow and 0.396 to 0.437 ns at fast from its clock pin, gated or
not, with a mean of 0.971 ns at slow, and the top's core insertion is
1.948 ns with 0.429 ns of skew (Clock report, release 1.1 build).

Hold
~~~~

Hold is closed at the fast and slow corners. The short paths between
different branches of the core tree are the configuration chain from one
superpixel's gated clock to the next, the paths between a pixel's free
synchronizer, its gated counters and the free column register, the scan
chains where they cross a partition or a domain, and the hop from the column
register into the SRAM. The clock gates of a double column sit at one level
of its tree, so that the configuration chain sees only the skew between
gates. In release 1.1 the synchronizer reaches the gated flops with 0.194 ns
of hold slack at fast, and the gated flops reach the column register with
0.277 ns (Clock gates on the pixel's counters).

.. list-table::
   :header-rows: 1

   * - Level
     - Hold WNS at fast (ns)
     - Delay and hold cells
     - Share of cell area
   * - double column
     - 0.062
     - 4, 36 um2
     - 0.05%
   * - top
     - 0.087
     - 111, 1,417 um2
     - 0.98%

The partition's hold slack is from its whole sign-off run, the top's from the
timing by clock of the rerun's routed database in both modes. The cell counts
are from the hold-buffer check on the databases of 17:08 and 17:09 and include
the branch-balance delay cells and the lane clock's chain. The limit is 8%.
The plan had budgeted about 3,100 delay cells (0.051 mm2, estimate), which the
designed trunks made unnecessary.

Timing budgets
--------------

Column cycle
~~~~~~~~~~~~

Finding a double column's next hit and bringing it to the column register is
one core cycle. The arbiter picks the lowest hit inside each superpixel and
then the lowest superpixel, so the path is two shallow levels of AND-OR down a
column of 846.72 um rather than a chain of 32 pixels. The plan's budget at
the slow corner was:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 7.142
   * - less setup uncertainty
     - 6.927
   * - after 5% derate of the data path
     - 6.597
   * - clock to output and setup of the scan flops (PDK, slow)
     - 0.75
   * - 15 gate levels at about 0.2 ns (plan)
     - 3.0
   * - 1.8 mm of wire with repeaters (plan)
     - 1.0
   * - margin (plan)
     - 1.85

Routed, the column register's data inputs (``hit_toa``, ``hit_tot``) have
1.45 ns of setup slack at slow (``build/double_column/reports/final.setup_ends.rpt``,
2026-12-20 17:08, the database that the whole sign-off run judged).

Double column ports
~~~~~~~~~~~~~~~~~~~

Each port of the double column gets a share of the core period outside the
partition, as an input or output delay counted from the mean clock arrival at
the partition's registers. The skew between the top's flops and that mean is
then the clock tree's concern and is measured by the clock report. Inputs are
driven by an sg13g2_buf_4 and outputs carry 20 fF. The shares below are those
of the partition's constraints and sign-off configuration, at 7.142 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Outside
     - Inside
     - Outside the partition
   * - ``hit_valid``, ``hit_pixel``, ``hit_toa``, ``hit_tot``
     - out
     - 70% (5.00 ns)
     - 30%
     - down the band to the channel, the end of column's formatting and
       parity, and port A of the SRAM
   * - ``hit_ready``
     - in
     - 15% (1.07 ns)
     - 85%
     - a register in ``end_of_column`` and a short wire up to the column
   * - ``column_done``
     - out
     - 80% (5.71 ns)
     - 20%
     - the open loop, below
   * - ``all_done``
     - in
     - 80% (5.71 ns)
     - 20%
     - the open loop, below
   * - ``shutter_sync``, ``tot_enable``
     - in
     - 40% (2.86 ns)
     - 60%
     - broadcast along the band from the sequencer to eight columns
   * - ``config_shift``, ``config_in``
     - in
     - 40%
     - 60%
     - from the config loader on the left, along the band
   * - ``config_out``
     - out
     - 60% (4.29 ns)
     - 40%
     - back to the config loader
   * - ``rst_n``, ``config_rst_n``
     - in
     - 40%
     - 60%
     - from the reset synchronizers on the left, checked as recovery inside
   * - ``scan_en``, ``scan_in`` in ``func``
     - in
     - 40%
     - 60%
     - from the previous element of the chain
   * - ``scan_out`` in ``func``
     - out
     - 60%
     - 40%
     - to the next element of the chain
   * - ``scan_in``, ``scan_out`` in ``shift``
     - in, out
     - 50% of 40 ns
     - 50%
     - the chain at the shift clock

The hit word leaves the column register, so its inside share is clock to
output and the wire to the bottom pins, and 70% is left for the top's single
cycle into the SRAM. ``hit_ready`` comes from a register in the channel below
the column, and inside it gates every grant of the column path, so the
partition gets 85%. The broadcasts fan out to all 32 pixels of a column and
get 60% inside.

``column_done`` and ``all_done`` form one loop of one cycle. ``column_done``
is registered in each column's arbiter, the top ANDs the eight, and the AND
sets the open register in every column at the next edge. The period is split
20/60/20:

- 20% inside the launching column, from its arbiter register to its bottom
  pin,
- 60% at the top, from the outermost column's pin along the band to the AND
  and back out to the farthest column, about 1.2 mm with the AND of eight,
- 20% inside the receiving column, from its pin through a few gates to the
  open register.

``column_done`` therefore sees 80% outside (the top's 60% and the receiving
column's 20%), and ``all_done`` sees 80% outside (the launching column's 20%
and the top's 60%). The two ends are the partition's tightest paths. At slow,
``all_done`` to the open state has 0.297 ns of setup slack and ``column_done``
leaves with 0.567 ns (whole sign-off run of the double column). The top times
the whole loop through the partition's timing views, and the rerun's worst
core setup slack is 1.078 ns, so the loop has at least that. The loop has not
been timed flat through both netlists.

The front ends add two bounds without a clock. The path from each ``disc``
pin to the first synchronizer stage is held under 1.0 ns, so that every pixel
samples alike, and ``test_pulse`` must reach every front end's ``test`` pin
within half a core period of the chip's pin (3.571 ns at 140 MHz, 3.125 ns
at 160 MHz), so that one test pulse gives TOA values at most one count apart.
The top takes 0.32 of the period from the pin to the double column pins, and
the double column 0.18 from its pin to the front ends.

Open path
~~~~~~~~~

The AND of the eight ``column_done`` reaches the open register in every
double column in one cycle. It is the only single-cycle path across the whole
matrix width, which is why the AND belongs at the middle of the end-of-column
band. Its budget is the loop above.

Column register to SRAM
~~~~~~~~~~~~~~~~~~~~~~~

``end_of_column`` formats the column register's hit, adds the frame number
and the parity bits, and drives port A, which samples at the next edge. With
the SRAM clock early as above, this is an ordinary flop-to-flop path. In the
rerun the worst port A input (``A_MEN``) has 2.52 ns of setup slack at slow,
and the clock report gives 0.059 ns of hold slack into port A at fast, the
smallest of the macro pins it lists.

SRAM read
~~~~~~~~~

``B_DOUT`` is valid 5.25 ns after ``B_CLK`` at slow and 1.91 ns at fast. The
drain loads its head register straight from the SRAM output of the buffer
that is read next. In the rerun that register has 1.35 ns of setup slack at
slow (``build/viburnum/reports/route.setup_ends.rpt``, 2026-12-20 17:09).

Lanes
~~~~~

Each byte is launched by a rising edge of ``clk_ro``, and the board samples on
the rising edge of ``lane_clk``, that is ``clk_ro`` inverted, 5 ns after the
launch when the paths are equal. Let ``d`` be the data path's delay less the
forwarded clock's, from the lane flops' clock to the pins.

.. list-table::
   :header-rows: 1

   * - Requirement at the board
     - Consequence
   * - setup 4.5 ns
     - the byte launched at 0 must arrive 4.5 ns before the edge at 5 ns,
       so ``d`` <= 0.5 ns
   * - hold 1.0 ns
     - the next byte changes at 10 + d, at least 1.0 ns after the edge at 5 ns,
       so ``d`` >= -4.0 ns
   * - window
     - -4.0 ns to 0.5 ns, centred at -1.75 ns

The inverter that makes ``lane_clk`` hangs on the lane flops' own clock leaf,
so both leave the tree together, and a kept chain of one dlygate4sd3 and one
dlygate4sd1 between the inverter and the ``lane_clk`` pad sets the offset. The
lane nets are kept from repair. The two cells add about 0.6 ns and 0.3 ns,
far less than the plan's 2 ns. On the placement estimate three dlygate4sd3
gave -1.066 ns of hold at the board at slow. The chain's length was chosen on
extracted wires, one corner a session, since with both corners in one session
the generated clock's latency mixes them (Chip top: forwarded clock against
the lane window).

.. list-table::
   :header-rows: 1

   * - Routed database
     - Slow setup / hold (ns)
     - Fast setup / hold (ns)
   * - first routed top (Chip top: first routed layout and GDS)
     - 0.885 / 1.246
     - 0.707 / 2.324
   * - rerun at the enlarged core (lane check, 2026-12-20 17:09)
     - 1.034 / 1.126
     - 0.762 / 2.266

The chain centres the slow corner. The fast corner would want ``lane_clk``
about 0.75 ns later, which the slow corner cannot give, so setup at fast is
the smallest margin. The margins cover the skew between the nine pads and
between the lane flops. The lane pads and ``lane_clk`` use the same
IOPadOut30mA cell at the same 8 pF, so their pad delays (about 4.4 ns at
slow) largely cancel. The window at the typical corner has not been checked.

The pads' Liberty allows at most 2.63 pF at slow, below the 8 pF board load,
but their delay tables reach 30 pF. Their outside pins are therefore listed as
macro pins in the sign-off configuration, with the board load as the reason.

SPI
~~~

Mode 0 at 50 ns. ``spi_mosi`` and ``spi_cs_n`` arrive at most 20 ns after the
rising edge of ``spi_sclk``, and ``spi_miso`` is needed 22 ns before the
master's next rising edge.

- Input setup: 50 - 20 - 1.5 = 28.5 ns for the pad and the path.
- Input hold: the inputs may change at the rising edge itself, while the
  slave's clock arrives after the pad and its tree.
- Output: ``spi_miso`` is launched on the rising edge and the master samples
  it one full period later, which leaves 50 - 22 - 1.5 = 26.5 ns for the
  clock insertion, the flop and the pad.
- ``spi_cs_n`` falling releases the slave's clear. The time to the first
  rising edge is checked as recovery, with the same 20 ns input delay.

In the rerun the SPI domain has 5.737 ns of setup slack at slow and 0.132 ns
of hold slack at fast.

Frames and throughput
---------------------

The dead time is counted from the shutter's falling edge at the pin to the
first edge at which a pixel can record a hit again, with the shutter raised
at once. The fill time is counted to the SRAM write of the last hit of a
fully hit frame. The markers follow it and are not part of it. The events,
and the way their edges are counted, are those of :doc:`interface` (Frames).

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
     - ``ROWS`` = 12
     - ``ROWS`` = 16
   * - synchronized shutter low
     - 3
     - 3
     - 3
   * - frame closed in every double column
     - 4
     - 4
     - 4
   * - last hit of a full column leaves it
     - 4 + 2 x ``ROWS``
     - 28
     - 36
   * - last hit written (fill)
     - 5 + 2 x ``ROWS``
     - 29
     - 37
   * - next frame open
     - 5 + 2 x ``ROWS``
     - 29
     - 37
   * - first edge that can record a hit (dead)
     - 6 + 2 x ``ROWS``
     - 30
     - 38

The dead time meets 2 x ``ROWS`` + 6 with no spare cycle, and the fill time
is one cycle inside it. A fully hit frame is in the buffers 37 cycles after
the shutter falls, within the 38 required. The last hits and markers of frame
F are written while F+1 is already open.

The testbench measures both. The run full_frame gives 37 cycles of fill and
38 of dead time at the worst of three shutter phases, and the run workload
2.5 readout cycles per word (whole sign-off run of the double column). The
same runs pass on the synthesized and routed netlists of the partition.

The lanes carry two 20-bit words every five readout cycles, one word per
2.5 cycles or 40 Mwords/s. The columns can write 8 x 140 = 1,120 Mwords/s,
28 times that (1,280 Mwords/s at 160 MHz), so the buffers take the bursts. A fully hit frame is 256 hits
and a header, 257 words or 6.4 us of lane time, so the lanes carry at most
about 155,000 fully hit frames per second.

Buffers and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~

Each buffer holds 256 words and is full at 252. A fully hit frame puts 33
words into each buffer (32 hits and a marker), so seven such frames (231
words) fit with nothing read, and the eighth stops the columns. The four free
words take what can still arrive once the count reaches 252: the hits
granted before the column sees the registered ``hit_ready`` fall, and the
marker that the last of them may carry. The write side therefore never
reaches the word being read.

A column with nothing pending sets ``column_done`` only while ``hit_ready``
is high, so its marker's room is reserved before the next frame can open.
Without that rule the markers of empty columns ignore back-pressure. Seven
fully hit frames 50 cycles apart, then empty frames every 12 cycles while the
drain is behind, fill a buffer past its last word with markers.

The frame number has 10 bits. A buffer holds at most 252 markers, so the
frames in one buffer span fewer than half of the 1,024 numbers, and the drain
compares frame numbers modulo 1,024 without doubt.

Hit buffer SRAM
~~~~~~~~~~~~~~~

Each buffer is one RM_IHPSG13_2P_256x32_c2_bm_bist. Port A writes on the
core clock, with ``A_MEN`` and ``A_WEN`` both driven by the write enable and
``A_REN`` tied to 0. Port B reads on the readout clock, with ``B_MEN`` and
``B_REN`` both driven by the read enable and ``B_WEN`` tied to 0. The
macro's datasheet states that the two ports have no conflict handling, and
the PDK's behavioural model checks none. The design relies on the macro as
follows.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Case
     - Macro (datasheet and PDK model)
     - What the design relies on
   * - read on port B
     - the word at ``B_ADDR`` on ``B_DOUT`` after the edge
     - ``B_DOUT`` valid at the next ``clk_ro`` edge, which loads the
       drain's head register from it (SRAM read, above)
   * - port B idle (``B_MEN`` and ``B_REN`` at 0)
     - ``B_DOUT`` keeps the last word read, as in the datasheet's
       no-operation cycle
     - relied on: the drain leaves a buffer's next word at its SRAM output
       (``fetched``) for any number of idle cycles and takes it later
   * - write with the read enable of the same port high (write-through)
     - the written word appears on ``DOUT``
     - never used: ``A_REN`` and ``B_WEN`` are tied to 0, and ``A_DOUT`` is
       left open
   * - port B reads the word that port A writes at the same time
     - undefined in the macro. The model returns the old word when the two
       edges fall in one time step and the new word when the write comes
       first.
     - never happens. A word is read only after its write pointer has passed
       the two-flop synchronizer of ``clk_ro``, so at least two readout
       periods after its write, and the write side never reaches the word
       being read (Buffers and back-pressure). The closest approach
       measured is 20.0 ns from a write to a read of the word and 95.8 ns
       from a read to the next write of it (Testbench with the PDK's SRAM
       model).
   * - bit masks ``A_BM``, ``B_BM``
     - a bit is written where its mask bit is 1
     - tied to all ones, so every write stores the whole word
   * - BIST pins
     - with ``A_BIST_EN`` or ``B_BIST_EN`` at 1 every input of the port
       comes from its BIST pins, and no access is allowed in the cycle before
       or after the enable changes
     - ``A_BIST_EN``, ``B_BIST_EN`` and all BIST inputs tied to 0, so the
       functional pins always act
   * - ``A_DLY``, ``B_DLY``
     - must be tied to 1. Neither model looks at them.
     - tied to 1 in ``hit_buffer``. No simulation shows a wrong tie.
   * - content at power-up and ``B_DOUT`` before the first read
     - unknown
     - not relied on. The drain reads only words written since the last
       buffer hold and takes ``B_DOUT`` only after a read. A word never
       written also fails parity (:doc:`interface`, Words).

Lane word phase
~~~~~~~~~~~~~~~

After every readout reset the serializer sends sixteen training pairs before
any other word. The five bytes of a pair differ, so the board finds the word
phase from the pins alone, as :doc:`interface` (Lanes) describes.

Merge order
~~~~~~~~~~~

The frame-ordered merge is this chip's ordering rule and is model-checked
before the drain is written, with a model of the messages and one of the
drain's pipeline. The rules those models add, and what they leave out, are
given in :doc:`model_checking` and bind the drain as this note does.

Clock-domain crossings
----------------------

No clock groups are declared between the functional clocks. Every crossing
gets the exception in the table, so that a crossing missing from it shows as
a failing path. There are no multicycle paths. A bound of one core period is
7.142 ns in the 140 MHz grade and 6.25 ns in the 160 MHz grade. Release 1.3
adds one crossing, given in Release 1.3: buffer mask ECO.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
     - Exception
     - Reason
   * - ``shutter`` pin
     - ``frame_sequencer``
     - two-flop synchronizer
     - false path from the port
     - asynchronous level with no launching clock
   * - ``disc`` of the 256 front ends
     - ``pixel``
     - two-flop synchronizer
     - false path from the ``disc`` pins
     - the discriminator is asynchronous
   * - ``test_pulse`` pin
     - front-end ``test`` pins, gated by the mask bit
     - no flop
     - false path from the port
     - analog stimulus, nothing samples it
   * - ``rst_n`` pin
     - ``reset_sync`` of the core and readout domains
     - reset synchronizer
     - false path from the port
     - asserted asynchronously, and the synchronized release is timed as
       recovery and removal in each domain
   * - ``rst_n`` pin
     - ``spi_slave``
     - asynchronous clear, no synchronizer
     - false path from the port
     - ``spi_sclk`` is idle while ``rst_n`` rises
   * - ``spi_cs_n`` pin
     - ``spi_slave`` clear
     - recovery check
     - none
     - timed with its input delay
   * - ``request_toggle``
     - ``register_file``
     - toggle handshake into ``sync_cell``
     - max delay of one core period, data path only
     - keeps the wire short so that the synchronizer has the cycle to settle
   * - ``request_write``, ``request_address``, ``request_data``
     - ``register_file``
     - data held until the next complete transaction
     - max delay of one core period, data path only
     - the data must settle before the synchronized toggle enables its
       capture two core edges later
   * - holding register
     - ``spi_slave`` shift register, loaded at the 8th rising edge
     - stable source
     - max delay 50 ns, data path only
     - written within 8 core cycles after a read request and then unchanged
       for at least 8 SPI periods before it is loaded
   * - ``write_pointer_gray`` of each ``end_of_column``
     - ``drain``
     - Gray pointer into ``sync_cell``
     - max delay of one core period, data path only
     - the bits must differ in delay by less than a period of the faster
       clock, so the synchronized value is at most one count old
   * - ``read_pointer_gray`` of the drain
     - each ``end_of_column``
     - Gray pointer into ``sync_cell``
     - max delay of one core period, data path only
     - as for the write pointer
   * - ``parity_errors_gray``
     - ``register_file``
     - Gray count into ``sync_cell``
     - max delay of one core period, data path only
     - as for the pointers
   * - SRAM port A (core)
     - SRAM port B (readout)
     - the pointers order every read after its write
     - none
     - the memory has no timing arc between its ports
   * - readout soft reset in ``register_file``
     - ``reset_sync`` on ``clk_ro``
     - reset synchronizer
     - false path to the synchronizer
     - asserted asynchronously for 11 readout cycles and released through the
       synchronizer
   * - reset state of each side
     - ``core_buffer_hold``, ``readout_buffer_hold``
     - synchronizer in the other domain
     - max delay of one destination period, data path only
     - level into a synchronizer
   * - ``buffer_full`` bits
     - ``buf_full`` pin
     - level
     - false path to the port
     - the board reads the flag without a clock

``scan_en`` and ``test_mode`` are constants in each mode and are set by case
analysis, not by exceptions. In ``shift`` the three clocks come from one
tester clock and are timed as synchronous, and ``scan_en`` high leaves only
the chains and their lockup latches to time.

Scan
----

There are four chains from ``scan_in[3:0]`` on the right to
``lane_data[3:0]`` at the bottom. Chain ``k`` runs through double columns
``2k`` and ``2k + 1``, then through a share of the top's flops, and leaves
through the serializer's test-mode input of ``lane_data[k]``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top flops
     - Lockup latches
     - Flops with both double columns (724 each)
   * - 0
     - 289
     - 2
     - 1,737
   * - 1
     - 289
     - 2
     - 1,737
   * - 2
     - 289
     - 1
     - 1,737
   * - 3
     - 287
     - 1
     - 1,735

The counts are those of Chip top: scan chains through the double columns, and
the rerun's stitching gives the same (``build/viburnum/scan_chains.txt``,
2026-12-20 17:08). The plan's 1,500 flops a chain assumed 665 flops a double
column. The release 1.1 build, whose top was placed anew around the gated
double columns, stitched 290, 289, 289 and 286 top flops with 2, 1, 1 and 1
lockup latches, 1,738, 1,737, 1,737 and 1,734 flops in all. One load takes
1,738 x 40 ns = 69.5 us.

- Each double column carries its 724 flops as one chain from ``scan_in`` to
  ``scan_out`` on its bottom edge, stitched by location after placement, with
  ``scan_en`` on a tree of its own.
- The top's flops take their scan twins at the end of the floorplan. A flop in
  channel ``k`` joins chain ``k``, and the rest (control region, drain,
  serializer) are dealt out from left to right to even the lengths.
- Within a chain the flops run by clock: core clock first, as in the double
  columns, then ``spi_sclk``, then ``clk_ro``, which ends next to the lane
  pads.
- An sg13g2_dllrq_1, open while the launching clock is low, sits at each
  change of clock.
- A synchronizer's first stage is always followed by its second stage, so no
  chain ends on a first stage, which could drive a metastable value onto a
  lane pad.

In ``func`` the latch's crossing into the next domain carries nothing, since
``scan_en`` is 0, and it is bounded like the other crossings. In ``shift`` the
three clocks are timed as one and the latches are timed normally.

The scan shift check flushed all four chains on the top's routed netlist of
2026-12-20 20:43 (:doc:`checks`).

Power and supplies
------------------

Power
~~~~~

The double column's power comes from its whole sign-off run: 5.49 mW at the
typical corner with the activity of the workload run, of which 0.96 mW is the
32 front ends on ``VDDA`` as their Liberty states it. The activity comes from a
run without cell delays, so glitches are left out. The table below is the
estimate that the supplies were sized from.

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - mW (estimate)
   * - eight double columns on ``VDD``
     - 8 x 4.53 mW measured at typical, of which 3.17 mW a column is in its
       flops and 1.33 mW in its clock tree
     - 36.2
   * - top on ``VDD``
     - 1,160 registers at 31 fJ a cycle as in the double column, 318 clock
       cells, logic, and SRAM traffic of 40 Mwords/s (33.4 pJ a write,
       26.0 pJ a read)
     - about 10
   * - total on ``VDD``
     -
     - about 46
   * - front ends on ``VDDA``
     - 256 x 25 uA at 1.2 V, from the abstract
     - 7.7

That is about 38 mA at 1.2 V and 42 mA at 1.32 V on ``VDD``. The plan's
estimate of 39 mW for the whole core was low, since the double columns alone
take 36.2 mW. A fully hit frame adds about 37 mW of SRAM writes for 33
cycles, which a DC figure averages out.

The top's whole sign-off run in the release build (Release 1.0) measured
92.90 mW at the typical corner on the workload run. Of that, 39.94 mW is the
pads, 43.88 mW the eight double columns at their own run's figure of
5.485 mW each (front ends included), and the rest the top's own cells and
SRAMs. Without the pads the core takes 53.0 mW, above the estimate of 46 mW
on ``VDD`` plus the front ends.

The core's power without the pads is held at 40 mW, and the double column's
share at 3.8 mW: the top's own flops, clock trees, logic and SRAMs took
9.1 mW in release 1.0 and are not gated, which leaves 30.9 mW for eight
double columns. Both are goals in the levels' sign-off configurations. With
the pixels' counter gates of release 1.1 a double column takes 2.43 mW and
the chip 68.65 mW, 28.71 mW of it without the pads (release 1.1 build, both
whole sign-off runs).

IR drop
~~~~~~~

The static drop is at most 3% per rail (36 mV at 1.2 V) for ``VDD``, ``VSS``,
``VDDA`` and ``VSSA``. The drops of the two levels add, so 1% (12 mV) is the
double column's share and 2% (24 mV) the top's.

.. list-table::
   :header-rows: 1

   * - Rail
     - Double column (mV)
     - Top (mV)
     - Sum (mV)
   * - ``VDD``
     - 0.96
     - 4.6
     - 5.6
   * - ``VSS``
     - 0.63
     - 5.1
     - 5.8
   * - ``VDDA``
     - 0.016
     - 22.7
     - 22.7
   * - ``VSSA``
     - 0.016
     - 23.3
     - 23.3

Each level's drops are from the ir check of its whole sign-off run, static,
the double column's with ideal supplies at its TopMetal1 pins and the top's
with each rail fed at its pads (runs of 2026-12-20 19:53 and 21:19). The IR
sum check adds them per rail. Both rest on the front-end current of the
abstract and on activity at one corner, so all are estimates. Every rail is
inside its share, but ``VDDA`` and ``VSSA`` use 1.89% and 1.94% of the top's
2%, because they enter through two pads each and reach the front ends only
through the partitions' pins. More analog supply pads are the remedy if the
front-end current grows.

Supply pads and electromigration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Rail
     - Pads
     - Current (estimate)
     - Per pad, equal share
   * - ``VDD``, ``VSS``
     - 10 + 10
     - 42 mA
     - 4.2 mA
   * - ``IOVDD``, ``IOVSS``
     - 6 + 6
     - 13.2 mA
     - 2.2 mA
   * - ``VDDA``, ``VSSA``
     - 2 + 2
     - 6.4 mA
     - 3.2 mA

The I/O current is that of nine pads driving 8 pF at 3.3 V, the lanes
toggling every cycle (8 x 8 pF x 3.3 V x 50 MHz) and ``lane_clk`` at 100 MHz.
It is drawn at the bottom, so the bottom's own three I/O supply pads carry
most of it. If the ring carried none of it to other sides, the bottom's one
``IOVSS`` pad would take the whole 13.2 mA.

The PDK's pad views name no DC or electromigration limit for the pad cells.
Each pad is rated where its supply pin meets the bond pad or the core edge,
at the pin's width times the lowest DC current density of the technology
LEF among its layers. That gives 70 um of Metal2 at 2 mA/um, 140 mA, for the
core and I/O supply pads, and 24.77 um of Metal2, 49.5 mA, for the analog
pad's core-side pin. The worst case above, 13.2 mA, is under a tenth of its
rating. The metal inside the pad cells is not in their abstract and is not
judged. With the top's measured 53.0 mW, a core supply pad carries 4.85 mA
at 1.32 V (pad check on the top's whole sign-off report in the release
build).

Verification figures
--------------------

The testbench prints the figures below, and the specification's goals bind
the worst run that prints each. The measured values are from the whole
sign-off run of the double column, whose testbench runs the whole chip.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run
     - Measured
   * - ``rows``
     - equals ``ROWS``
     - every run
     - 16
   * - ``frame_dead_cycles``
     - at most 2 x ``ROWS`` + 6
     - full_frame
     - 38
   * - ``frame_fill_cycles``
     - at most 2 x ``ROWS`` + 6, the design gives 2 x ``ROWS`` + 5
     - full_frame
     - 37
   * - ``readout_cycles_per_word``
     - at most 2.5 while the buffers are never empty
     - workload
     - 2.5

Scripts of the project check what the sign-off command does not measure:
the flat utilization, the hold-buffer area, the scan chains, the pin sides
and keep-outs, and the clock report of :doc:`integration`. They are described
in :doc:`checks`.

RTL freeze
----------

The RTL is frozen at ``ROWS`` = 16, as last changed in commit ``abbb43b``
(the configuration clock gate opened while the chain is in reset). Both
levels were taken through layout, GDS and sign-off from it, and the outline
below is frozen with it.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - die
     - 2,525 x 2,525 um, 6,375,625 um2, square
   * - core
     - 1,782.72 x 1,784.16 um at (371.04, 370.44), 3,714 sites by 472 rows
   * - double column
     - 168 x 846.72 um, 142,249 um2
   * - flat utilization
     - 57.0% on the top after its ECO stage, inside 56 +- 2%

The specification's limits carry each level's die area as a goal, so that
a run on another outline fails. A later RTL change needs a reason
from a report, a review finding or a failing test, and is recorded in the
runs with that reason.

Release 1.3: buffer mask ECO
----------------------------

A buffer whose every word fails parity stops the whole chip. The drain waits
for that buffer's marker, the other seven buffers fill, and their double
columns hold back every new frame. One SRAM with a dead read port therefore
costs the chip, at wafer test and in the field. Release 1.3 lets the board
leave chosen double columns out of the readout through ``BUFFER_MASK``. It is
a functional ECO on the routed top of release 1.2.1, not a new
implementation, and ``REVISION`` tells the two apart. The registers and what
the ports show are given in :doc:`interface` (Buffer mask).

Function
~~~~~~~~

A mask acts at both ends of a buffer, and only from a buffer hold on, because
the hold empties every buffer and restarts all eight on the same frame.

- The ``end_of_column`` of a masked double column writes no word, hit or
  marker. The change is one gate on its write enable. Its buffer stays empty,
  so it never reports full and never drops ``hit_ready``. The column runs and
  finishes frames as before, and the dead and fill times do not change.
- The drain skips masked buffers when it steps from one buffer to the next.
  Headers wait for, and the frame number after a hold comes from, the
  lowest-numbered unmasked buffer. The order of the unmasked buffers (the
  first, the last and the one after each) is kept in registers of the drain
  that follow the readout copy one cycle later. The copy changes only during
  a hold, which lasts at least two ``clk_ro`` edges after the drain leaves
  reset, so the order is settled before the hold ends. Only the drain's
  buffer select changes, and it comes from registers, so the head path is
  not lengthened.
- With a single unmasked buffer, a part that ends at a word of a later frame
  is followed by the same buffer. The head then keeps that word for the next
  header, and the word read behind it stays at the SRAM output. A drain that
  reloaded the head there, as it does when it moves on to another buffer,
  would skip the word; the merge model found this case.
- A masked buffer is never read, so it adds nothing to ``PARITY_ERRORS``, and
  its full bit in ``STATUS`` and its share of ``buf_full`` stay 0.

The double column is not touched. Its pixels can still be masked through the
configuration chain, which saves their power.

Applied copies
~~~~~~~~~~~~~~

Each domain works from its own applied copy of the mask:

.. list-table::
   :header-rows: 1

   * - Flops
     - Clock
     - Bits
     - Loaded
     - Cleared by
   * - ``BUFFER_MASK`` in ``register_file``
     - ``clk_core``
     - 8
     - by an SPI write
     - ``rst_n``
   * - its synchronizer (``sync_cell``)
     - ``clk_ro``
     - 2 x 8
     - at every edge
     - ``rst_n``
   * - core applied copy
     - ``clk_core``
     - 8
     - from the register, at every edge with ``core_buffer_hold`` asserted
     - ``rst_n``
   * - readout applied copy
     - ``clk_ro``
     - 8
     - from the synchronizer, at every edge with ``readout_buffer_hold``
       asserted
     - ``rst_n``

The core copy drives the eight ``end_of_column`` units, and the readout copy
drives the drain. The two copies must agree after every
hold. A buffer that is written but not read fills and stops its column, and a
buffer that is read but not written keeps the drain waiting for ever, so
either mismatch brings back the stop that the mask is there to remove.

Each copy therefore loads whether or not its own side is in reset, and neither
the copies nor the synchronizer take a soft reset. The readout hold ends two
``clk_ro`` edges after ``readout_rst_n`` is released, which are exactly the
two edges that a synchronizer cleared by a readout soft reset needs to refill.
With a readout copy and synchronizer on ``readout_rst_n``, every readout soft
reset would therefore leave the readout copy at 0x00 while the core copy took
the new mask (:doc:`design_review`, row 40). With ``rst_n`` as their only
reset, the synchronizer has held the register's value for over 1.2 us when any
soft reset starts, so both copies load the same value during the hold.

``rst_n`` clears the register and both copies together, which leaves every
buffer read. A mask is never applied by ``rst_n`` and must be applied again
by a soft reset after each one (row 41).

Crossing
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
     - Exception
     - Reason
   * - ``BUFFER_MASK`` in ``register_file``
     - its synchronizer on ``clk_ro``
     - quasi-static register into a two-stage ``sync_cell``
     - max delay of one core period, data path only
     - a level into a synchronizer, bounded like the others. The bits need
       not arrive on the same edge, because the register is stable for at
       least 1.25 us before a hold, against about 30 ns of latency.

The crossing is named from the register and not from the core copy. The core
copy changes inside the readout hold on a correct chip, so a stability check
on it fails correct runs, and it says nothing about whether the two copies
agree (row 42). The testbench checks instead that once both holds have
ended, both applied copies act as the register says. The sign-off's bench
rules keep a testbench at the chip's pins, and its gate-level and mutant runs
simulate flat netlists, so the copies are judged where they act: every buffer
write against the mask applied at the last hold (core copy), and at the end
of every run, once the drain has stopped, the same number of markers in every
unmasked buffer and no written word left unread (readout copy).

Verification
~~~~~~~~~~~~

The reference model and the testbench cases of release 1.3 are written from
this section and :doc:`interface`. The new cases go into the existing runs,
because the bench already has twelve runs, the most the sign-off allows, and
takes 30 to 36 s of its 40 s. The cases are those of
:doc:`design_review`, rows 40 to 42: a mask applied by a core and by a
readout soft reset alone in mid-traffic with one buffer dead, a mask followed
by ``rst_n``, and the copies' check in every run. A fault copy of the
design, whose readout copy takes the readout soft reset, must fail the bench,
and so must a copy whose header still waits on buffer 0.
The merge models gain a masked buffer and a buffer whose every word fails
parity, and are run before the RTL patch is written.

ECO stage
~~~~~~~~~

The RTL of release 1.2.1 stays as it is, with ``tb/``, the flow scripts and
the release 1.2.1 configurations, so make still builds and signs off release
1.2.1. Release 1.3's RTL change, reference model and testbench cases are
patches in ``eco/``, which make applies to a copy of the tree.

The ECO is a scripted stage on the routed top database of release 1.2.1:

1. Synthesize the patched RTL.
2. Copy the patched cones from that netlist into the routed top.
3. Sweep the gates that no longer drive anything.
4. Place the new cells in free sites with every start cell locked.
5. Reroute only the nets that the change touches.
6. Fill, write GDS and extract again.

There are no spare cells, so the base layers change, but no start cell moves.
The double column's database, views and sign-off of release 1.2.1 stand.

The ECO adds about 40 flops (plan), 8 for each of the register, the two
synchronizer stages and the two copies, which is about 0.1% of utilization.
They are scan flops. Each joins a chain inside the run of flops on its own
clock, and no chain ends on a synchronizer's first stage. The scan shift
check and the hand-off's chain lists follow the ECO'd netlist.

The top signs off at each grade under a configuration of its own,
``signoff/viburnum_eco1.toml`` and ``signoff/viburnum_eco1_160.toml``, each
with the locked limits of its own name, which are the top's limits at that
grade. A ``[frozen]`` table holds each to the routed top of release 1.2.1:
ports, pins, pin order, outline, placement, the clock tree except the new
flops (listed with their reason) and the layers TopMetal1 and TopMetal2. The
ECO's own targets (cells added, nets rerouted) are bounded in the
configuration before its first run.

Release 1.3 is signed off when one clean build gives ``SIGNOFF PASS`` for
``double_column``, ``double_column_160``, ``viburnum_eco1`` and
``viburnum_eco1_160``, the project's checks pass on the ECO'd chip at both
grades, and the hand-off is built from the ECO'd top. Release 1.3's build gave
``SIGNOFF PASS`` in all eight runs, but the project's clock report failed on
the readout clock's skew, so release 1.3 is not signed off (Release 1.3).
Release 1.3.1 keeps its function and edit list and clocks each new register
from the subtree of the registers it talks to; its clean build meets all
three conditions at both grades, and its record gives the ECO's figures
(Release 1.3.1). Release 1.3.2 keeps the function and edit list, holds the
test pulse to its bound from the chip's pin (Timing budgets), lays out both
levels again and runs the ECO on the new top; its record gives the figures
(Release 1.3.2). Release 1.3.3 keeps the function, constraints and edit
list, draws the PDK's slits into the front end's stand-in and widens the
gaps of the top's TopMetal2 straps and ring to 5 um, for two PDK rules that
the sign-off's decks do not judge, and runs the ECO on the new top
(Release 1.3.3).
