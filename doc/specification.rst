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

No synthesis or layout run has produced figures yet. Figures marked
(estimate) rest on the cell estimates below, on the front-end abstract, or on
a first count of gate and wire delay from the PDK's libraries. They are
replaced by measured values as the runs in ``runs/`` give them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Cells (estimate)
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

A double column comes to about 3,400 cells (32 x 95 + 4 x 15 + 300) and the
top's own logic to about 4,850, so the chip holds about 32,000 cells
(estimate). A pixel holds about 20 flops, so the core clock reaches about
6,000 sinks, 5,120 of them in the pixels.

Matrix rows
-----------

``ROWS`` must be a multiple of 4, because a superpixel is 2 x 4 pixels, and a
double column can hold at most 32 pixels, because the hit word carries a 5-bit
pixel index. Of the accepted range of 12 to 20 rows this leaves 12 and 16.

The first synthesis sets ``ROWS`` to whichever of the two gives a total cell
count nearer 31,000. From the estimates, 16 rows give about 32,000 cells and
12 rows about 26,000, so the plan's choice is 16 until that synthesis has run.
Every size below is for ``ROWS`` = 16.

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
pixels at about 70% placement density::

   p_x = 25 um + A_px / (0.70 x 52.92 um)

Here ``A_px`` is the synthesized standard-cell area of a double column divided
by its 2 x ``ROWS`` pixels, so it includes each pixel's share of the
superpixel and the arbiter. The plan's range of 75 to 80 um corresponds to
``A_px`` of 1,852 to 2,037 um2. We plan 78 um (estimate), which stands for
``A_px`` = 1,963 um2, 62,800 um2 per double column or about 18.5 um2 per
cell. The pitch is rounded to a multiple of 0.24 um, so that the double column
is a whole number of 0.48 um placement sites. The first synthesis gives
``A_px``, and the pitch is then fixed from the formula.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
     - Basis
   * - pixel pitch
     - 78 x 52.92 um
     - x is an estimate
   * - double column
     - 156 x 846.72 um
     - 325 sites by 224 rows
   * - digital strip
     - 106 um wide
     - 156 um less two front ends of 25 um
   * - matrix
     - 1,248 x 846.72 um, 1.057 mm2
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
column, so the pads form one uniform 78 x 52.92 um grid across double column
boundaries, at the pitch the sensor follows. The gaps between pads are 58 um
in x and 32.92 um in y.

The pad is joined to its front end by a reserved TopMetal2 link that runs
from the pixel centre to the sensor via stack at the front end's centre,
26.5 um at the planned pitch. The top's TopMetal2 straps run in the 32.92 um
gaps between rows of pads, so they never cross a link.

Pads centred on the front ends would not work. The front ends of neighbouring
double columns are 25 um apart centre to centre, which leaves 5 um between
their pads, and the pad pitch would alternate between 131 um and 25 um.

Front-end abstract
~~~~~~~~~~~~~~~~~~

The front end is a 25 x 50 um black box with our LEF, Liberty and stub. Its
pins are ``disc`` (output), ``trim[3:0]``, ``mask`` and ``test`` (inputs),
``bias[2:0]`` (analog), ``VDDA`` and ``VSSA``. ``test`` is ``test_pulse``
gated by the pixel's mask bit.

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
cells of both levels, the SRAMs and the front ends over the core area.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
     - Basis
   * - standard cells
     - 0.64 mm2
     - 32,000 cells at a mean of 20 um2, from about 6,400 scan flops of
       63.5 um2 and the rest at about 9 um2 (estimate)
   * - SRAMs
     - 0.770 mm2
     - 8 x 702.83 x 136.97 um
   * - front ends
     - 0.320 mm2
     - 256 x 25 x 50 um
   * - total
     - 1.73 mm2
     -

The core area is 1.73 / 0.56 = 3.09 mm2, a side of 1,758 um. We plan a square
core of 1,750 x 1,750 um (463 rows of 3.78 um), 56.5% flat at the estimate,
and recompute the side from the synthesized area before the outline is
frozen.

The sign-off figure at the top counts each double column at its full
footprint, which gives about 62% at this outline. The flat figure is
measured by a script of the project from the databases of both levels.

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
     - 1,750
     -
   * - core margin
     - 50 per side
     - core ring on TopMetal1 and TopMetal2 (two 5 um rings 2 um apart,
       4.5 um from the core) and the wires from the pad pins
   * - pad cells
     - 180 per side
     - sg13g2 I/O cells of 80 x 180 um, corner cells of 180 x 180 um
   * - bond pads
     - 70 per side
     - 70 x 70 um pads outside the I/O cells
   * - seal ring and edge
     - 70 per side
     - the PDK's seal ring, drawn within about 36 um of the die edge
   * - die
     - 2,490
     - 1,750 + 2 x 370

The die is 2,490 x 2,490 um, 6.2 mm2 (estimate, as it follows the core). Each
side has 2,490 - 2 x 320 = 1,850 um between its corner cells for 16 pads of
80 um (1,280 um), which leaves 570 um of I/O filler per side.

Vertical stack
~~~~~~~~~~~~~~

The core is arranged along the data flow, from the top down.

.. list-table::
   :header-rows: 1

   * - Band
     - Height (um)
   * - matrix
     - 846.72
   * - end-of-column band
     - 60
   * - halo above the SRAMs
     - 10
   * - SRAM row, SRAMs rotated by 90 degrees
     - 702.83
   * - halo below the SRAMs
     - 10
   * - drain band
     - 60
   * - total
     - 1,689.55
   * - core height (463 rows)
     - 1,750.14
   * - spare
     - 60.59

- The matrix is centred at the top of the core, under the sensor.
- The end-of-column band holds the fan-out of the column registers, the close
  and TOT-enable broadcast, and the sequencer's AND of the eight
  ``column_done`` at its middle. It carries the core clock trunk from the left
  pad.
- The SRAM row holds the eight SRAMs, 136.97 x 702.83 um after rotation, in
  four mirrored pairs (R90 on the left of a pair and MXR90 on the right). The
  pins of a pair face a common 40 um channel with the pair's two
  ``end_of_column`` units and their pointer synchronizers. The channel runs
  the full height of the row, because the data pins are spread along the
  whole 702.83 um edge while the clock and address pins sit near its middle
  (``A_CLK`` at 366 um and ``B_CLK`` at 337 um along the edge).
- The drain band holds the drain and the serializer next to the lane pads and
  carries the readout clock trunk from the right pad.
- The left side holds the sequencer, the SPI slave, the register file and the
  config loader next to their pads. The right side holds the test logic.

Each SRAM stands under its own double column. A pair with its channel is
2 x 136.97 + 40 = 313.94 um wide, which is 1.94 um more than its two double
columns at the planned pitch. The pairs are therefore placed at a 320 um
pitch, 6 um apart back to back, so the SRAM row is 1,274 um wide and extends
13 um past the matrix on each side. No SRAM is then more than 12 um off its
double column's centre line. From a pitch of 80 um on, the pair pitch is
simply four pixel pitches. The core keeps 238 um on either side of the SRAM
row for the side logic.

.. code-block:: text

   +--------+---------------------------------------------+--------+
   |        |   matrix, 8 double columns, 1,248 x 847     |        |
   |  left  +---------------------------------------------+ right  |
   |        |   end-of-column band, 60                    |        |
   | seq,   +---------------------------------------------+ test   |
   | SPI,   | [S0|ch|S1] [S2|ch|S3] [S4|ch|S5] [S6|ch|S7] | logic  |
   | regs,  |   SRAM row, R90 pairs, 40 um channels, 703  |        |
   | config +---------------------------------------------+        |
   |        |   drain band, 60                            |        |
   +--------+---------------------------------------------+--------+
     clk_core enters on the left, clk_ro on the right, lanes at the bottom

Routing and grid
~~~~~~~~~~~~~~~~

Signals route on Metal1 to Metal5, and only on Metal5 over the SRAMs. The
grid uses Metal1 followpins, Metal5 straps, TopMetal1 and TopMetal2, with a
TopMetal2 ring fed from the pads. The SRAMs' Metal4 supply pins are reached
by Metal5 straps over them. The double columns carry their four supplies on
TopMetal1 stripes, and the top's TopMetal2 straps cross them between the rows
of bump pads.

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
     - generated from ``clk_ro``, inverted and delayed by about 2 ns, drives
       only its pad

The three input clocks are mutually asynchronous. The TOT enable is a
one-cycle tick in the core domain and not a divided clock, so a double column
has a single clock pin. The only clock gates are the superpixels'
configuration gates (``clock_gate`` on sg13g2_slgcp_1), enabled by
``config_shift``.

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
``rst_n`` only. A readout soft reset of 16 core cycles (114 ns) spans 11
readout cycles, so its synchronizer always sees it.

A reset of either side holds both sides of every buffer until both have left
reset, with the pointers at 0, so the buffers are emptied together. After the
hold every ``end_of_column`` drops the hits it is given and writes no marker
until one core cycle after the next frame opens. It then loads its frame
number from the sequencer. The drain takes the frame number from the first
word of buffer 0. Ending the discard at the opening edge itself is not enough.
If the hold ends as frame F closes with 32 hits pending in column 7 and the
other columns empty, column 7's last hit of F reaches port A at the edge that
opens F+1 and its marker one edge later. With the discard ended at the open,
buffer 7 would start on F while the others start on F+1.

What a reset of one domain alone does at the ports is given in
:doc:`interface` (Resets).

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

We count an SRAM clock pin at its arrival plus the centre of the data pins'
window, 0.95 ns at slow and 0.33 ns at fast. To make the SRAM sample like the
flops that talk to it, the tree brings ``A_CLK`` and ``B_CLK`` about 0.9 ns
ahead of those flops at slow. At fast the tree's delays shrink to about half,
so the advance is about 0.45 ns against 0.33 ns of internal delay, a skew of
about 0.1 ns (estimate). The early clock turns the 0.35 ns hold of the enable
pins into slack and costs them up to 1.3 ns of setup, which the enable paths
have to spare.

The fast SRAM library is characterized at -55 C and the cells' at -40 C. The
fast corner pairs the two, as the PDK has no other.

Sinks and levels
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Domain
     - Sinks (estimate)
     - Buffer levels at fanout 8
   * - core
     - about 6,000
     - 5 (8^4 = 4,096)
   * - core, inside one double column
     - about 665
     - 4 (8^3 = 512)
   * - readout
     - about 500
     - 3
   * - SPI
     - under 50
     - 2

The core trunk enters from the left pad and runs along the end-of-column
band. The top's tree takes each double column's clock pin as a sink with the
partition's own insertion, read from its timing views, and each SRAM clock
pin with its internal delay. Flops of both levels and the SRAMs then see one
arrival. At slow we expect about 0.4 ns in the pad, 1.3 ns of trunk to the
farthest double column and 1.2 ns inside it, 2.9 ns of the 3.5 ns allowed
(estimate). The readout trunk enters from the right pad along the drain band
and rises in each channel to ``B_CLK``.

Hold
~~~~

Hold is closed at the fast and slow corners. The short paths between
different branches of the core tree are the configuration chain from one
superpixel's gated clock to the next, the scan chains where they cross a
partition or a domain, and the hop from the column register into the SRAM.
We place the clock gates of a double column at one level of its tree, so
that the configuration chain sees only the skew between gates.

The budget is 8% of 0.64 mm2, 0.051 mm2 (estimate). That is about 3,100
delay cells of 16.3 um2 (sg13g2_dlygate4sd3_1), roughly one for every two
clock sinks.

Timing budgets
--------------

Column cycle
~~~~~~~~~~~~

Finding a double column's next hit and bringing it to the column register is
one core cycle: a prefix OR up the column (superpixel flags skip empty
superpixels), the AND-OR bus down, and the index encoder, about 1.8 mm of
wire and about 15 gate levels.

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
   * - 15 gate levels at about 0.2 ns (estimate)
     - 3.0
   * - 1.8 mm of wire with repeaters (estimate)
     - 1.0
   * - margin (estimate)
     - 1.85

Open path
~~~~~~~~~

The AND of the eight ``column_done`` reaches the open register in every
double column in one cycle over about 3.5 mm of wire. It is the only
single-cycle path across the whole core, which is why the AND sits at the
middle of the end-of-column band. It needs about 3.3 ns of the 6.6 ns
(estimate), and it is timed with the others.

Column register to SRAM
~~~~~~~~~~~~~~~~~~~~~~~

``end_of_column`` formats the column register's hit, adds the frame number
and the parity bits, and drives port A, which samples at the next edge. With
the SRAM clock early as above, this path is an ordinary flop-to-flop path of
about 2.8 ns (estimate). Without that advance, every data and address pin would
need about 1 ns of hold delay at slow.

SRAM read
~~~~~~~~~

``B_DOUT`` is valid 5.25 ns after ``B_CLK`` at slow and 1.91 ns at fast. The
drain captures it one cycle after the read. Of the (10 - 0.30) / 1.05 =
9.24 ns, about 5.8 ns go to the SRAM and the wire down the channel, which
leaves about 3 ns before the capture flop's setup. The advance of ``B_CLK``
adds about 0.9 ns to that.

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

We delay the forwarded clock by about 2 ns at slow, so ``d`` is about -2 ns,
with 2.5 ns of setup and 2.0 ns of hold margin. At fast the delay is about
half, which leaves 1.5 ns of setup and 3.0 ns of hold margin (estimate). The
margins cover the skew between the nine pads and between the lane flops. The
lane pads and ``lane_clk`` use the same IOPadOut30mA cell at the same 8 pF,
so their pad delays (about 3.9 ns at slow) cancel.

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
  slave's clock arrives after the pad and a two-level tree, so we expect about
  1 ns of hold delay on ``spi_mosi`` and ``spi_cs_n`` (estimate).
- Output: ``spi_miso`` is launched on the rising edge and the master samples
  it one full period later, which leaves 50 - 22 - 1.5 = 26.5 ns for the
  clock insertion, the flop and the pad.
- ``spi_cs_n`` falling releases the slave's clear. The time to the first
  rising edge is checked as recovery, with the same 20 ns input delay.

Frames and throughput
---------------------

The dead time is counted from the shutter's falling edge at the pin to the
first edge at which a pixel can record a hit again, with the shutter raised
at once. The fill time is counted to the SRAM write of the last hit of a
fully hit frame. The markers follow it and are not part of it. The events are
those of :doc:`interface` (Frames).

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

The lanes carry two 20-bit words every five readout cycles, one word per
2.5 cycles or 40 Mwords/s. The columns can write 8 x 140 = 1,120 Mwords/s,
28 times that, so the buffers take the bursts. A fully hit frame is 256 hits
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
a failing path. There are no multicycle paths.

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
     - max delay 7.142 ns, data path only
     - keeps the wire short so that the synchronizer has the cycle to settle
   * - ``request_write``, ``request_address``, ``request_data``
     - ``register_file``
     - data held until the next complete transaction
     - max delay 7.142 ns, data path only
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
     - max delay 7.142 ns, data path only
     - the bits must differ in delay by less than a period of the faster
       clock, so the synchronized value is at most one count old
   * - ``read_pointer_gray`` of the drain
     - each ``end_of_column``
     - Gray pointer into ``sync_cell``
     - max delay 7.142 ns, data path only
     - as for the write pointer
   * - ``parity_errors_gray``
     - ``register_file``
     - Gray count into ``sync_cell``
     - max delay 7.142 ns, data path only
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

There are four chains of about 1,500 flops, from ``scan_in[3:0]`` on the
right to ``lane_data[3:0]`` at the bottom. Chain ``k`` passes through double
columns ``2k`` and ``2k + 1`` (about 665 flops each) and then about 170 top
flops (estimate). One load takes about 1,500 x 40 ns = 60 us.

- Each double column carries its part of a chain from ``scan_in`` to
  ``scan_out`` on its bottom edge, stitched by location after placement.
- A lockup latch is placed wherever a chain changes clock domain.
- A chain never ends on the first stage of a synchronizer. That flop may
  capture a metastable value, which would drive the lane pad directly.
- ``scan_en`` gets its own buffer tree.

Power and supplies
------------------

Power estimate
~~~~~~~~~~~~~~

At 1.2 V and 25 C, with the core clock free-running into every pixel:

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - mW (estimate)
   * - flop clock pins
     - 6,000 flops at about 0.025 pJ a cycle (PDK Liberty) at 140 MHz
     - 21
   * - core clock nets and buffers
     - about 45 pF at 140 MHz
     - 9
   * - core logic
     - 32,000 cells, 5 fF a net, 10% activity
     - 3
   * - readout and SPI domains
     - about 550 flops and their logic
     - 2
   * - SRAMs
     - 40 Mwords/s written and read, 33.4 pJ and 26.0 pJ an access
     - 2.4
   * - leakage
     - slow corner
     - under 1
   * - total
     -
     - about 39

That is 32 mA at 1.2 V and about 36 mA at 1.32 V. A fully hit frame adds
about 37 mW of SRAM writes for 33 cycles, which a DC figure averages out. The
workload run gives the activity for the sign-off power and IR analysis, which
replaces this table.

IR drop
~~~~~~~

The static drop is at most 3% per rail (36 mV at 1.2 V) for ``VDD``, ``VSS``,
``VDDA`` and ``VSSA``. The drops of the two levels add, so 1% (12 mV) is the
double column's share and 2% (24 mV) the top's.

The 256 front ends draw 256 x 25 uA = 6.4 mA from ``VDDA`` (7.7 mW), 0.8 mA
per double column. For a line fed at one end with ``N`` equal loads ``I`` at
pitch ``p`` (reference thesis, section 5.6.4), the drop is
``I x r x p x N x (N + 1) / 2``. A 4 um TopMetal1 stripe (0.021 ohm/sq) per
front-end column, fed only from the top, gives 25 uA x 5.25 mohm/um x
52.92 um x 16 x 17 / 2 = 0.9 mV, under a tenth of the double column's share
(estimate, resting on the abstract's current).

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
     - 36 mA
     - 3.6 mA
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
``IOVSS`` pad would take the whole 13.2 mA. The pad's own DC
electromigration limit is read from the PDK's I/O documentation and is still
to be checked against these figures.

Verification figures
--------------------

The testbench prints the figures below, and the specification's goals bind
the worst run that prints each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run
   * - ``rows``
     - equals ``ROWS``
     - every run
   * - ``frame_dead_cycles``
     - at most 2 x ``ROWS`` + 6
     - full_frame
   * - ``frame_fill_cycles``
     - at most 2 x ``ROWS`` + 6, the design gives 2 x ``ROWS`` + 5
     - full_frame
   * - ``readout_cycles_per_word``
     - at most 2.5 while the buffers are never empty
     - workload

Scripts of the project check what the sign-off command does not measure:
the flat utilization, the hold-buffer area, the scan chains, the pin sides
and keep-outs, and the clock report of :doc:`integration`.
