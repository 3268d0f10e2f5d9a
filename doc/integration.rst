Integration notes
=================

Viburnum-ROC is delivered as a complete die for chip-on-board assembly, with
64 wire-bonded pads around a 16 x 16 pixel matrix and a sensor bump-bonded on
top of the matrix. The die is 2,525 um square, with a core of 1,782.72 x
1,784.16 um. Its GDS carries the seal ring and metal fill. The floorplan,
clocking and budgets are in :doc:`specification`, and the pins and registers
in :doc:`interface`.

The design is not signed off. The double column has passed every check of the
sign-off command except the figure record. The top has been routed and
streamed at the enlarged core, but its own sign-off has run only the lock,
design, coverage and mutant checks. What is still missing is listed at the end.

Hand-off views
--------------

The views are built by make from the routed databases of both levels
(``make double_column-views`` and ``make viburnum-gds``). Paths are those of
a build from the project's root.

.. list-table::
   :header-rows: 1

   * - View
     - Path
     - Content
   * - chip GDS
     - ``build/viburnum/viburnum.gds``
     - the routed top merged with the kit's cell, pad, bond pad and SRAM
       layouts and the double column's GDS, the kit's seal ring in the outer
       70 um, and metal fill on Metal1 to TopMetal2. No Activ or poly fill.
   * - double column GDS
     - ``build/double_column/views/double_column.gds``
     - the filled partition, with the front ends as their stand-in layout
   * - double column LEF
     - ``build/double_column/views/double_column.lef``
     - the abstract that the top is built with: outline, signal pins on the
       bottom edge, biases on the top edge, the four supply pins, and the
       reserved bump pads and links as TopMetal2 obstructions
   * - double column Liberty
     - ``build/double_column/views/double_column_slow.lib``,
       ``double_column_typ.lib``, ``double_column_fast.lib``
     - pin timing of the routed partition, one corner a session, from its
       constraints without port drivers. The scan inputs, ``test_pulse`` and
       the biases have no timing arcs.
   * - netlists
     - ``build/double_column/final.v``, ``build/viburnum/route.v``
     - routed gate-level Verilog of each level, with the SRAMs, pads, front
       ends and double columns as instances
   * - SPEF
     - ``build/double_column/final.spef``, ``build/viburnum/route.spef``
     - one extraction of each level with the kit's nominal rules. The
       sign-off takes 1.12 and 0.88 times its capacitance for the slow and
       fast corners.
   * - SDC
     - ``constraints/double_column_func.sdc``, ``double_column_shift.sdc``,
       ``viburnum_func.sdc``, ``viburnum_shift.sdc``
     - clocks, port budgets and exceptions by level and mode, as written.
       The partition's budgets count from the mean clock arrival at its
       registers, which a procedure of the installed sign-off command gives.
   * - front-end abstract
     - ``views/pixel_frontend.lef``, ``views/pixel_frontend_*.lib``
       (slow, typical and fast), ``rtl/pixel_frontend.sv``
     - LEF, Liberty and Verilog stub of ``pixel_frontend``
   * - analog pad view
     - ``build/viburnum/views/sg13g2_IOPadAnalog.lib``
     - our Liberty for the analog pad, read before the kit's pad library,
       whose arc for this pad is unusable
   * - scan chains
     - ``build/viburnum/scan_chains.txt``,
       ``build/double_column/reports/scan_chain.txt``
     - chain, position, instance, kind and clock of every element
   * - clock report
     - ``build/checks/clock_report.rst`` (``make clock-report``)
     - see below
   * - picture
     - ``build/viburnum/layout.png``
     - the routed top

The GDS, netlist, SPEF and picture of the top now in ``build/viburnum`` are
those of the rerun at the enlarged core (route 17:09, GDS 17:14, on
2026-12-20). The tools that run each step are listed in ``tools/README.rst``.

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
  on each outer edge, one per 52.92 um row, at a pixel pitch of 84 um. The
  right column is the mirror image of the left, so the signal pins face the
  digital strip in both.
- Metal1 to Metal3 are blocked over the whole outline. The double column keeps
  a routing keep-out of 0.6 um beside every outer side of those obstructions,
  since the kit's wide-metal spacing applies to them. Metal4 and Metal5 are
  open to routing except at the sensor via stack.
- The sensor via stack is at the centre of the outline. Metal4, Metal5 and
  TopMetal1 carry obstructions over it, as large as the stack plus each
  layer's spacing. The double column's supply stripes stay clear of it.
- The 20 um bump pad is not part of the front end. It is drawn on TopMetal2,
  centred on the pixel, and a reserved TopMetal2 link joins it to the top of
  the via stack, 29.5 um away, where the sensor input lands.
- ``VDDA`` and ``VSSA`` are reached from TopMetal1 stripes along the double
  column. The biases enter the double column at its top edge.

The front end's current and the timing in the abstract's Liberty are the
analog team's figures, so every result that depends on them is an estimate
until their layout is in. The stand-in GDS (``build/double_column/pixel_frontend.gds``)
has the outline, labelled pins and the obstructions drawn as metal, and no
devices.

Bond pads
---------

Every pad is a cell of the PDK's sg13g2 I/O library with a 70 x 70 um bond
pad outside it. The pads stand 140 um inside the die edge, about 35 um apart,
with I/O filler between them and sg13g2_Corner cells at the corners. The
order is that of the floorplan script, left to right on the top and bottom
and bottom to top on the sides.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads in order
   * - bottom
     - ``VDD``, ``IOVDD``, ``lane_data[0]``, ``lane_data[1]``,
       ``lane_data[2]``, ``IOVSS``, ``lane_data[3]``, ``VSS``, ``lane_clk``,
       ``VDD``, ``lane_data[4]``, ``IOVDD``, ``lane_data[5]``,
       ``lane_data[6]``, ``lane_data[7]``, ``VSS``
   * - left
     - ``IOVSS``, ``spi_miso``, ``spi_mosi``, ``spi_cs_n``, ``spi_sclk``,
       ``rst_n``, ``VDD``, ``clk_core``, ``VSS``, ``shutter``, ``VDD``,
       ``IOVDD``, ``test_pulse``, ``VSS``, ``IOVSS``, ``VDD``
   * - right
     - ``VSS``, ``clk_ro``, ``VDD``, ``IOVDD``, ``buf_full``, ``VSS``,
       ``scan_en``, ``test_mode``, ``IOVSS``, ``scan_in[0]``, ``scan_in[1]``,
       ``VDD``, ``scan_in[2]``, ``scan_in[3]``, ``IOVDD``, ``VSS``
   * - top
     - ``VDD``, ``VSS``, ``IOVDD``, ``VDD``, ``VSSA``, ``VDDA``,
       ``bias[0]``, ``bias[1]``, ``bias[2]``, ``VDDA``, ``VSSA``, ``VSS``,
       ``IOVSS``, ``VDD``, ``VSS``, ``IOVSS``

.. list-table::
   :header-rows: 1

   * - Pads
     - Cell
   * - ``lane_data[7:0]``, ``lane_clk``
     - sg13g2_IOPadOut30mA
   * - ``spi_miso``, ``buf_full``
     - sg13g2_IOPadOut16mA
   * - the other 14 signal inputs
     - sg13g2_IOPadIn
   * - ``bias[2:0]``, ``VDDA`` x2, ``VSSA`` x2
     - sg13g2_IOPadAnalog
   * - ``VDD`` x10, ``VSS`` x10
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
   * - ``IOVDD`` x6, ``IOVSS`` x6
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss

The analog pads bring their pad out on signal-type pins. ``VDDA`` and
``VSSA`` are joined to the double columns' TopMetal1 stripes by a strap of
their own from each pad.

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
     - about 42 mA at 1.32 V
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V (3.0 V to 3.6 V)
     - 6 + 6
     - 13.2 mA with the lanes toggling at 8 pF
   * - ``VDDA``, ``VSSA``
     - 1.2 V
     - 2 + 2
     - 6.4 mA for 256 front ends

The core current rests on the double column's power at the typical corner
and on an estimate for the top, as derived in :doc:`specification` (Power and
supplies). The lanes and ``lane_clk`` swing to ``IOVDD``. The PDK gives no DC
electromigration limit for its pad cells, so the supply pads have not been
checked against these currents.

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
     - output, ``clk_ro`` inverted and delayed by two delay cells

The three input clocks may come from unrelated sources. In test mode the
tester drives all three at 25 MHz in phase.

At the board the lanes meet 4.5 ns of setup and 1.0 ns of hold against the
rising edge of ``lane_clk`` at the pins, with 8 pF on every lane and on
``lane_clk``. On the routed top the chip leaves 1.034 ns of setup and 1.126 ns
of hold margin at slow, and 0.762 and 2.266 ns at fast (lane check on
``build/viburnum/route.odb``, 2026-12-20 17:09). The board must match the lane
traces to ``lane_clk`` itself, because the chip's budget ends at its pins.
After every readout reset the chip sends sixteen training pairs, from which
the board finds the word phase.

The SPI master must present ``spi_mosi`` and ``spi_cs_n`` within 20 ns after
the rising edge of ``spi_sclk`` and allow 22 ns of its own delay and setup on
``spi_miso``. It should hold ``spi_cs_n`` high while ``rst_n`` rises.

Test mode
---------

1. Hold ``rst_n`` high and ``spi_cs_n`` low, and raise ``test_mode``, which
   stays high throughout. The reset synchronizers are then bypassed, so
   ``rst_n`` acts directly, and ``spi_cs_n`` high would clear the SPI slave.
2. Raise ``scan_en`` and drive ``clk_core``, ``clk_ro`` and ``spi_sclk`` at
   25 MHz, in phase.
3. Shift through ``scan_in[3:0]``. The chain outputs appear on
   ``lane_data[3:0]``, and ``lane_data[7:4]`` are 0. The chains hold 1,737,
   1,737, 1,737 and 1,735 flops, and the order of each is in
   ``build/viburnum/scan_chains.txt`` and, for the double columns,
   ``build/double_column/reports/scan_chain.txt``.
4. Capture with ``scan_en`` low at the shift clock, with the flops that take
   data from another domain masked.
5. Leave test mode with ``rst_n`` low, then release it for functional use.

Clock report
------------

The clock report comes from the routed top with its extracted parasitics at
the slow and fast corners in ``func``, one corner a session. It holds:

- the arrival at every SRAM clock pin (``A_CLK`` and ``B_CLK`` of the eight
  SRAMs), the internal delay counted for it, and the gap to the flops that
  talk to that port, that is the double column's column register and the
  ``end_of_column`` flops for port A, and the drain's address and data flops
  for port B,
- the arrival at each double column's clock pin, the partition's insertion
  from its timing view, and the gap to the top flops that talk to it
  (``end_of_column``, ``frame_sequencer``, ``config_loader`` and
  ``register_file``),
- hold slack into each of those macros and out of them,
- the largest insertion from the pad and the skew in each domain, against
  3.5 ns and 0.6 ns,
- the clock nets, their driving cells and the largest fanout in each domain.

The report counts an SRAM clock pin at the middle of its address pins'
window, while the clock tree balances it at the middle of the data pins'
window. Its skew is therefore the larger of the two counts given in
:doc:`specification` (Clock figures). On the rerun's database it gives
0.590 ns of skew and 1.850 ns of insertion for ``clk_core`` at slow, and
0.543 ns and 1.743 ns for ``clk_ro``, all inside the limits. The file now in
``build/checks`` is still that of the earlier routed top (database of
2026-12-20 15:31), with 0.586 ns and 1.826 ns for ``clk_core``. The hold-buffer
area is reported by its own check, 0.98% of the top's cell area on the rerun.

Not yet delivered
-----------------

- DRC of the rerun's GDS. The kit's deck on the earlier top's GDS (die of
  2,490 um) found no spacing, width or enclosure fault, and 1,045 markers of
  other rules: 1,028 of Pad.fR between the kit's bond pads and its I/O cells,
  AFil.g and GFil.g for the missing Activ and poly fill, 3 of M4Fil.h for
  Metal4 density over the matrix, and 12 of metal1_pin_Offgrid inside the
  kit's clamp cells (Chip top: first routed layout and GDS).
- Activ and poly fill.
- LVS of the top, and the sign-off command's layout, timing, power and ir
  checks of the top, including its lane timing at the pins and the goals on
  dead time, fill time and word rate.
- The project's check that adds the IR drop of both levels, which needs the
  top's sign-off report.
- The check of the supply pads against a DC current limit, for which the PDK
  gives no figure.
- Timing of the open loop flat through both netlists.
- The figure record of the double column's sign-off, the only check that
  failed in its whole run.
- Views of the top as a block (LEF, Liberty) and SDC written from the routed
  database. The constraints are delivered as the source files above.
- The analog team's front-end layout and netlist.
- The frozen outline. RTL freeze is not yet declared.
