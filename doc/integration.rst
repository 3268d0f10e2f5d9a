Integration notes
=================

Viburnum-ROC is delivered as a complete die for chip-on-board assembly, with
64 wire-bonded pads around a 16 x 16 pixel matrix and a sensor bump-bonded on
top of the matrix. The die is square, about 2,490 um a side, with the seal
ring and fill in its GDS. The floorplan, clocking and budgets are in
:doc:`specification`, and the pins and registers in :doc:`interface`.

No layout run has completed yet. Nothing in these notes has been measured,
and the views and reports below are not yet delivered.

Hand-off views
--------------

The views are built by make from the routed databases of both levels.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Corners or modes
   * - GDS
     - the merged chip with the SRAMs, the pad cells, the front ends, the
       seal ring and metal fill
     - one
   * - LEF
     - chip outline, bond pads and their pins, and the double column's
       abstract as used by the top
     - one
   * - Liberty
     - pin timing of the chip and of the double column
     - slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
   * - netlist
     - routed gate-level Verilog of the top and of the double column, with
       the SRAMs and front ends as instances
     - one
   * - SPEF
     - extracted parasitics of each level
     - slow and fast
   * - SDC
     - clocks, port budgets and exceptions
     - ``func`` and ``shift``
   * - front-end abstract
     - LEF, Liberty and Verilog stub of ``pixel_frontend``
     - one
   * - clock report
     - see below
     - slow and fast, ``func``

The tools that run each step are listed in ``tools/README.rst``.

Front-end abstract
------------------

The front end is a black box in our flow. The analog team's layout and
netlist replace it in the GDS merge and in LVS, so they must match the
abstract exactly.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Function
   * - ``disc``
     - out
     - discriminator, asynchronous, synchronized in the pixel
   * - ``trim[3:0]``
     - in
     - threshold trim from the configuration chain
   * - ``mask``
     - in
     - pixel mask from the configuration chain
   * - ``test``
     - in
     - test pulse, ``test_pulse`` gated by the mask bit
   * - ``bias[2:0]``
     - analog
     - biases from the top pads, common to every front end
   * - ``VDDA``, ``VSSA``
     - supply
     - front-end supply, 25 uA per front end

- The outline is 25 x 50 um. Each double column places a column of front ends
  on each outer edge, one per 52.92 um row. The right column is the mirror
  image of the left, so the signal pins face the digital strip in both.
- Metal1 to Metal3 are blocked over the whole outline. Metal4 and Metal5 are
  open to routing except at the sensor via stack.
- The sensor via stack is at the centre of the outline. Metal4, Metal5 and
  TopMetal1 carry obstructions over it, as large as the stack plus each
  layer's spacing. The double column's supply stripes stay clear of it.
- The 20 um bump pad is not part of the front end. It is drawn on TopMetal2,
  centred on the pixel, and a reserved TopMetal2 link joins it to the top of
  the via stack, where the sensor input lands.
- ``VDDA`` and ``VSSA`` are reached from TopMetal1 stripes along the double
  column. The biases enter the double column at its top edge.

The front end's current and the timing in the abstract's Liberty are the
analog team's figures, so every result that depends on them is an estimate
until their layout is in.

Bond pads
---------

Every pad is a cell of the PDK's sg13g2 I/O library with a 70 x 70 um bond
pad outside it. The order along each side is fixed by the floorplan script
and listed in the pad report that comes with the GDS.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Cells
   * - bottom
     - ``lane_data[7:0]``, ``lane_clk``
     - IOPadOut30mA
   * -
     - ``VDD`` x2, ``VSS`` x2, ``IOVDD`` x2, ``IOVSS`` x1
     - IOPadVdd, IOPadVss, IOPadIOVdd, IOPadIOVss
   * - left
     - ``clk_core``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``rst_n``,
       ``shutter``, ``test_pulse``
     - IOPadIn
   * -
     - ``spi_miso``
     - output pad, drive set with the board load
   * -
     - ``VDD`` x3, ``VSS`` x2, ``IOVDD`` x1, ``IOVSS`` x2
     - supply pads
   * - right
     - ``clk_ro``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``
     - IOPadIn
   * -
     - ``buf_full``
     - output pad, drive set with the board load
   * -
     - ``VDD`` x2, ``VSS`` x3, ``IOVDD`` x1, ``IOVSS`` x2
     - supply pads
   * - top
     - ``bias[2:0]``, ``VDDA`` x2, ``VSSA`` x2
     - IOPadAnalog
   * -
     - ``VDD`` x3, ``VSS`` x3, ``IOVDD`` x2, ``IOVSS`` x1
     - supply pads

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Rail
     - Nominal
     - Pads
     - Current (estimate)
   * - ``VDD``, ``VSS``
     - 1.2 V (1.08 V to 1.32 V)
     - 10 + 10
     - 36 mA
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V (3.0 V to 3.6 V)
     - 6 + 6
     - 13.2 mA with the lanes toggling at 8 pF
   * - ``VDDA``, ``VSSA``
     - 1.2 V
     - 2 + 2
     - 6.4 mA for 256 front ends

The lanes and ``lane_clk`` swing to ``IOVDD``. The DC electromigration limit
of the supply pads is still to be checked against these currents.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency
     - Note
   * - ``clk_core``
     - left
     - 140 MHz
     - from the board
   * - ``clk_ro``
     - right
     - 100 MHz
     - from the board, asynchronous to ``clk_core``
   * - ``spi_sclk``
     - left
     - up to 20 MHz
     - idle low, mode 0
   * - ``lane_clk``
     - bottom
     - 100 MHz
     - output, ``clk_ro`` inverted and delayed

The three input clocks may come from unrelated sources. In test mode the
tester drives all three at 25 MHz in phase.

At the board the lanes meet 4.5 ns of setup and 1.0 ns of hold against the
rising edge of ``lane_clk`` at the pins, with 8 pF on every lane and on
``lane_clk``. The board must match the lane traces to ``lane_clk`` itself,
because the chip's budget ends at its pins. After every readout reset the
chip sends sixteen training pairs, from which the board finds the word phase.

The SPI master must present ``spi_mosi`` and ``spi_cs_n`` within 20 ns after
the rising edge of ``spi_sclk`` and allow 22 ns of its own delay and setup on
``spi_miso``. It should hold ``spi_cs_n`` high while ``rst_n`` rises.

Test mode
---------

1. Hold ``rst_n`` high and raise ``test_mode``, which stays high throughout.
   The reset synchronizers are then bypassed, so ``rst_n`` acts directly.
2. Raise ``scan_en`` and drive ``clk_core``, ``clk_ro`` and ``spi_sclk`` at
   25 MHz, in phase.
3. Shift through ``scan_in[3:0]``. The chain outputs appear on
   ``lane_data[3:0]``, and ``lane_data[7:4]`` are 0. A load is about 1,500
   shifts, and the exact chain lengths are in the scan report.
4. Capture with ``scan_en`` low at the shift clock, with the flops that take
   data from another domain masked.
5. Leave test mode with ``rst_n`` low, then release it for functional use.

Clock report
------------

The clock report comes from the final routed database at the slow and fast
corners in ``func``. It holds:

- the arrival at every SRAM clock pin (``A_CLK`` and ``B_CLK`` of the eight
  SRAMs), the internal delay counted for it, and the skew against the flops
  that talk to that port, that is the double column's column register and the
  ``end_of_column`` flops for port A, and the drain's address and data flops
  for port B,
- the arrival at each double column's clock pin, the partition's insertion
  from its timing view, and the skew against the top flops that talk to it
  (``end_of_column``, ``frame_sequencer``, ``config_loader`` and
  ``register_file``),
- hold slack on each of those paths,
- the largest insertion from the pad and the skew in each domain, against
  3.5 ns and 0.6 ns,
- the largest fanout on a clock net, the number of clock buffers, and the
  area of hold buffers against 8% of the standard-cell area.

Not yet delivered
-----------------

No layout run has completed yet, so none of the following exist:

- the GDS, LEF, Liberty, netlist, SPEF and SDC views,
- the clock report, the pad report with the pad order, and the scan report,
- the front-end abstract's final LEF and Liberty,
- the analog team's front-end layout and netlist,
- the check of the supply pads against the PDK's electromigration limit.
