Integration notes
=================

Viburnum-ROC is a 16 x 16 hybrid pixel readout chip in IHP SG13G2, delivered
as a bare die for chip-on-board assembly. The die is 2,525 um square, with a
seal ring, metal fill and 64 wire-bonded pads, 16 on each side. The sensor is
bump-bonded over the pixel matrix, which fills the top of the core from
(590.40, 1,307.88) to (1,934.40, 2,154.60) um. All coordinates in these notes
are die coordinates in um, with the origin at the lower-left corner of the die
as seen from above (the layout view).

The pins, words, registers and resets are specified in the Viburnum-ROC
interface, and the floorplan, clocking and budgets in the Viburnum-ROC
specification. These notes collect what the board, package, sensor and analog
teams take from the layout.

One layout serves two core clock grades, 140 MHz and 160 MHz (Core clock
grades, below), and the sign-off judges it at both. These notes describe
release 1.3.3. Both levels are laid out from the RTL, and the buffer mask is
then added to the routed top by an ECO stage (Buffer mask, below). The ECO
keeps the pads, pin order, outline and double columns of the top that it
starts from.

Release 1.3.3 is the build of commit fcd8175, and these notes call it run R.
``make signoff`` ran from a clean checkout of that commit with an empty build
folder and 8 threads. It laid out both levels from the RTL to GDS, ran the ECO
stage on the routed top, made four whole sign-off runs, one for each level at
each grade, and ran the project's checks on the ECO'd chip at both grades:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Checks
   * - ``double_column``
     - ``SIGNOFF PASS``
     - 30 passed
   * - ``viburnum_eco1``
     - ``SIGNOFF PASS``
     - 32 passed
   * - ``double_column_160``
     - ``SIGNOFF PASS``
     - 30 passed
   * - ``viburnum_eco1_160``
     - ``SIGNOFF PASS``
     - 32 passed

Every project check of run R passed as well, at both grades, and
``signoff/pending`` is empty. The release runs and the project's checks are
given in the record Release 1.3.3.

Figures that change from one sign-off run to the next (timing margins, power,
IR drop, clock arrivals) are marked (R) wherever they appear. Where such a
figure differs between the grades, both are given. The layout figures (skew,
insertion, arrivals, utilization, hold buffers, lanes) are the same at both
grades, because both read the same databases.

Hand-off set
------------

``make handoff`` writes release 1.3.3's hand-off set to ``build/eco1/handoff/``
from the signed databases of both levels, which are the double column's final
stage and the ECO'd top, with the top's SDCs of both grades including the
ECO's crossing. ``make handoff-1.2.1`` writes release 1.2.1's set to
``build/handoff/`` from the top after its own ECO stage. Neither rebuilds a
layout, so ``make signoff`` (``make signoff-1.2.1`` for release 1.2.1) must
have run first, and each stops if any of its inputs is missing. The manifest
names the revision. ``README.txt`` and ``manifest.csv`` are written beside
the files, and the set's README gives the count. The manifest is built from a
committed record of the sign-off, so it names a clean work tree.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``viburnum.gds``
     - The chip with seal ring, fill and the 64 bond pads. It holds the
       layouts of the kit's cells and pads, the SRAMs and the double columns,
       so it needs no other GDS.
   * - ``viburnum.lef``
     - The die outline with one TopMetal2 pin over each bond pad, named after
       the port or supply net of its pad, and the rest of the die as an
       obstruction on every layer. It serves the package and bonding diagram.
   * - ``viburnum_slow.lib``, ``viburnum_typ.lib``, ``viburnum_fast.lib``
     - The chip's timing at its pads in ``func``, at each corner with the
       sign-off's parasitics of that corner, for the board's timing of the
       lanes and the SPI bus. Exceptions that name a ``-through`` or ``-to``
       point are left out of the model (the bound on ``buf_full``, for one).
   * - ``viburnum.v``, ``viburnum_supply.v``
     - The chip's netlist after its ECO stage, plain and with supply pins,
       fill and decap cells included.
   * - ``viburnum.spef``
     - The chip's parasitics, one extraction for all corners (Parasitics,
       below).
   * - ``viburnum_func_slow.sdc``, ``viburnum_func_typ.sdc``,
       ``viburnum_func_fast.sdc``, ``viburnum_func_160_slow.sdc``,
       ``viburnum_func_160_typ.sdc``, ``viburnum_func_160_fast.sdc``,
       ``viburnum_shift_slow.sdc``, ``viburnum_shift_typ.sdc``,
       ``viburnum_shift_fast.sdc``
     - The chip's constraints in each mode and corner, with every budget as a
       plain number and no procedure of the sign-off command, so that any
       timer reads them. Budgets counted from the mean clock arrival differ by
       corner, so there is one file a corner. The ``func`` files are the
       140 MHz grade's and the ``func_160`` files the 160 MHz grade's, each
       checked against its own grade's sign-off runs. Scan shift runs at
       25 MHz in both grades, so the ``shift`` files serve both.
   * - ``double_column.gds``, ``double_column.lef``,
       ``double_column_slow.lib``, ``double_column_typ.lib``,
       ``double_column_fast.lib``
     - The hardened partition as the top reads it (Double column timing view,
       below).
   * - ``double_column.v``, ``double_column_supply.v``,
       ``double_column.spef``, ``double_column_func_slow.sdc`` to
       ``double_column_shift_fast.sdc``
     - The double column's netlists, parasitics and nine constraint files
       (``func``, ``func_160`` and ``shift`` at three corners), as for the
       chip.
   * - ``pixel_frontend.lef``, ``pixel_frontend_slow_1p08V_125C.lib``,
       ``pixel_frontend_typ_1p20V_25C.lib``,
       ``pixel_frontend_fast_1p32V_m40C.lib``, ``pixel_frontend.sv``
     - The front-end abstract and Verilog stub, which are the contract with
       the analog team (Front-end contract, below).
   * - ``viburnum_scan_chains.txt``
     - The chip's four scan chains in shift order, with the chain, position,
       instance, kind and clock of each element. Each double column is one
       element of kind ``partition``.
   * - ``double_column_scan_chain.txt``
     - The double column's own chain in shift order, one flop a line.
   * - ``clock_report.rst``, ``clock_report_160.rst``
     - The Clock report of the ECO'd top at each grade, with the arrival at
       every SRAM clock pin and at each double column against the flops that
       talk to them, and the skew and insertion of each domain at the slow
       and fast corners (Clocks, below).
   * - ``bump_map.csv``
     - The centre of every pixel's sensor bump pad (Bump map, below).
   * - ``manifest.csv``
     - The size, sha256 and source of every file, with the commit. It
       covers all four sign-off runs. A source that one of them judged must
       still have the hash that it recorded, and a file that one of them
       wrote is marked as its output.
   * - ``README.txt``
     - The commit, the sign-off verdict of each level at each grade, how each
       corner's parasitics are timed, and the list of files. Where a grade's
       runs are not all ``SIGNOFF PASS``, it says that not every level passed
       at that grade.

Parasitics
~~~~~~~~~~

The sign-off extracts each level once, with the flow platform's RC rules, and
times the corners by scaling that extraction's capacitance by 1.12 at slow,
1 at typical and 0.88 at fast, with the resistance unscaled. The hand-off set
therefore holds one SPEF for each level, the unscaled extraction, and its
README gives the ``*C_UNIT`` line to set for each corner.

The platform's rules agree with the PDK's interconnect technology file. On
Metal2 at minimum width and spacing they give 0.118 fF/um of coupling to each
neighbour, between the sidewall plate of the stack (0.085 fF/um) and an
isolated pair of such wires (0.141 fF/um), which bounds it from above. The PDK
also ships OpenRCX rules at min, nom and max (``libs.tech/librelane/openrcx``),
whose coupling there is 0.411 to 0.509 fF/um, 2.9 to 3.6 times that bound and
twice the sidewall coupling of the PDK's own Magic deck. Their ground
capacitance for a wire alone is also up to 1.9 times the model's. These rules
are therefore not used. On release 1.0's double column they gave 2.2 to 2.8
times the platform's total capacitance (54.8, 62.4 and 69.6 pF against
24.5 pF over 3,669 nets). This comparison was not made again on release
1.3.2's double column. The model, the tables and how the extractor reads them
are in the run record Extraction rules against the interconnect stack, and
``make extraction-compare`` repeats the comparison.

Bond pads
---------

Each side carries 16 I/O cells of the kit's sg13g2 pad library (80 x 180 um)
at a pitch of 115 um, between sg13g2_Corner cells, with I/O filler in the
gaps. The cells stand 140 um inside the die edge. Each bond pad is the kit's
70 x 70 um pad, drawn outside its I/O cell on 7 um of exit metal, so its
centre lies 42 um outside the cell's outer edge and 98 um from the die edge.
Its passivation opening is 65.7 um square.

.. list-table::
   :header-rows: 1

   * - Pads
     - I/O cell
   * - ``lane_data[7:0]``, ``lane_clk``
     - sg13g2_IOPadOut30mA
   * - ``spi_miso``, ``buf_full``
     - sg13g2_IOPadOut16mA
   * - the 14 digital inputs
     - sg13g2_IOPadIn
   * - ``bias[2:0]``, ``VDDA`` x2, ``VSSA`` x2
     - sg13g2_IOPadAnalog
   * - ``VDD`` x10, ``VSS`` x10
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
   * - ``IOVDD`` x6, ``IOVSS`` x6
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss

The pads are numbered anticlockwise from the bottom-left corner. The cell
origin is the lower-left corner of the placed cell, with the orientation of
the DEF. The table below is generated by ``scripts/pad_table.py`` from the
ECO'd top's DEF in run R (``build/eco1/viburnum/eco.def``) and from the bond
pad rule of the GDS merge (``flow/viburnum/gds.py``). The top's DEF before
the ECO stage gives the same table, and so did release 1.3.1's, and the ECO
moves no pad (the ``frozen`` check's ports, pins and placement). The bond pad
centres agreed with the passivation openings in release 1.2.1's GDS to within
0.01 um. That comparison was not made on release 1.3.3's GDS. The script
prints the table between its two comments, and the block is replaced
whole rather than edited.

.. Generated by scripts/pad_table.py from build/eco1/viburnum/eco.def. Do not edit.

.. csv-table::
   :header: "No.", "Pad", "Kind", "Side", "I/O cell", "Cell origin (um)", "Orientation", "Bond pad x (um)", "Bond pad y (um)"
   :widths: 5 14 14 8 20 18 10 11 11

   1, ``VDD``, core supply, bottom, sg13g2_IOPadVdd, "355.00, 140.00", N, 395.00, 98.00
   2, ``IOVDD``, I/O supply, bottom, sg13g2_IOPadIOVdd, "470.00, 140.00", N, 510.00, 98.00
   3, ``lane_data[0]``, output, bottom, sg13g2_IOPadOut30mA, "585.00, 140.00", N, 625.00, 98.00
   4, ``lane_data[1]``, output, bottom, sg13g2_IOPadOut30mA, "700.00, 140.00", N, 740.00, 98.00
   5, ``lane_data[2]``, output, bottom, sg13g2_IOPadOut30mA, "815.00, 140.00", N, 855.00, 98.00
   6, ``IOVSS``, I/O supply, bottom, sg13g2_IOPadIOVss, "930.00, 140.00", N, 970.00, 98.00
   7, ``lane_data[3]``, output, bottom, sg13g2_IOPadOut30mA, "1045.00, 140.00", N, 1085.00, 98.00
   8, ``VSS``, core supply, bottom, sg13g2_IOPadVss, "1160.00, 140.00", N, 1200.00, 98.00
   9, ``lane_clk``, output, bottom, sg13g2_IOPadOut30mA, "1275.00, 140.00", N, 1315.00, 98.00
   10, ``VDD``, core supply, bottom, sg13g2_IOPadVdd, "1390.00, 140.00", N, 1430.00, 98.00
   11, ``lane_data[4]``, output, bottom, sg13g2_IOPadOut30mA, "1505.00, 140.00", N, 1545.00, 98.00
   12, ``IOVDD``, I/O supply, bottom, sg13g2_IOPadIOVdd, "1620.00, 140.00", N, 1660.00, 98.00
   13, ``lane_data[5]``, output, bottom, sg13g2_IOPadOut30mA, "1735.00, 140.00", N, 1775.00, 98.00
   14, ``lane_data[6]``, output, bottom, sg13g2_IOPadOut30mA, "1850.00, 140.00", N, 1890.00, 98.00
   15, ``lane_data[7]``, output, bottom, sg13g2_IOPadOut30mA, "1965.00, 140.00", N, 2005.00, 98.00
   16, ``VSS``, core supply, bottom, sg13g2_IOPadVss, "2080.00, 140.00", N, 2120.00, 98.00
   17, ``VSS``, core supply, right, sg13g2_IOPadVss, "2205.00, 355.00", W, 2427.00, 395.00
   18, ``clk_ro``, input, right, sg13g2_IOPadIn, "2205.00, 470.00", W, 2427.00, 510.00
   19, ``VDD``, core supply, right, sg13g2_IOPadVdd, "2205.00, 585.00", W, 2427.00, 625.00
   20, ``IOVDD``, I/O supply, right, sg13g2_IOPadIOVdd, "2205.00, 700.00", W, 2427.00, 740.00
   21, ``buf_full``, output, right, sg13g2_IOPadOut16mA, "2205.00, 815.00", W, 2427.00, 855.00
   22, ``VSS``, core supply, right, sg13g2_IOPadVss, "2205.00, 930.00", W, 2427.00, 970.00
   23, ``scan_en``, input, right, sg13g2_IOPadIn, "2205.00, 1045.00", W, 2427.00, 1085.00
   24, ``test_mode``, input, right, sg13g2_IOPadIn, "2205.00, 1160.00", W, 2427.00, 1200.00
   25, ``IOVSS``, I/O supply, right, sg13g2_IOPadIOVss, "2205.00, 1275.00", W, 2427.00, 1315.00
   26, ``scan_in[0]``, input, right, sg13g2_IOPadIn, "2205.00, 1390.00", W, 2427.00, 1430.00
   27, ``scan_in[1]``, input, right, sg13g2_IOPadIn, "2205.00, 1505.00", W, 2427.00, 1545.00
   28, ``VDD``, core supply, right, sg13g2_IOPadVdd, "2205.00, 1620.00", W, 2427.00, 1660.00
   29, ``scan_in[2]``, input, right, sg13g2_IOPadIn, "2205.00, 1735.00", W, 2427.00, 1775.00
   30, ``scan_in[3]``, input, right, sg13g2_IOPadIn, "2205.00, 1850.00", W, 2427.00, 1890.00
   31, ``IOVDD``, I/O supply, right, sg13g2_IOPadIOVdd, "2205.00, 1965.00", W, 2427.00, 2005.00
   32, ``VSS``, core supply, right, sg13g2_IOPadVss, "2205.00, 2080.00", W, 2427.00, 2120.00
   33, ``IOVSS``, I/O supply, top, sg13g2_IOPadIOVss, "2080.00, 2205.00", FS, 2120.00, 2427.00
   34, ``VSS``, core supply, top, sg13g2_IOPadVss, "1965.00, 2205.00", FS, 2005.00, 2427.00
   35, ``VDD``, core supply, top, sg13g2_IOPadVdd, "1850.00, 2205.00", FS, 1890.00, 2427.00
   36, ``IOVSS``, I/O supply, top, sg13g2_IOPadIOVss, "1735.00, 2205.00", FS, 1775.00, 2427.00
   37, ``VSS``, core supply, top, sg13g2_IOPadVss, "1620.00, 2205.00", FS, 1660.00, 2427.00
   38, ``VSSA``, front-end supply, top, sg13g2_IOPadAnalog, "1505.00, 2205.00", FS, 1545.00, 2427.00
   39, ``VDDA``, front-end supply, top, sg13g2_IOPadAnalog, "1390.00, 2205.00", FS, 1430.00, 2427.00
   40, ``bias[2]``, analog input, top, sg13g2_IOPadAnalog, "1275.00, 2205.00", FS, 1315.00, 2427.00
   41, ``bias[1]``, analog input, top, sg13g2_IOPadAnalog, "1160.00, 2205.00", FS, 1200.00, 2427.00
   42, ``bias[0]``, analog input, top, sg13g2_IOPadAnalog, "1045.00, 2205.00", FS, 1085.00, 2427.00
   43, ``VDDA``, front-end supply, top, sg13g2_IOPadAnalog, "930.00, 2205.00", FS, 970.00, 2427.00
   44, ``VSSA``, front-end supply, top, sg13g2_IOPadAnalog, "815.00, 2205.00", FS, 855.00, 2427.00
   45, ``VDD``, core supply, top, sg13g2_IOPadVdd, "700.00, 2205.00", FS, 740.00, 2427.00
   46, ``IOVDD``, I/O supply, top, sg13g2_IOPadIOVdd, "585.00, 2205.00", FS, 625.00, 2427.00
   47, ``VSS``, core supply, top, sg13g2_IOPadVss, "470.00, 2205.00", FS, 510.00, 2427.00
   48, ``VDD``, core supply, top, sg13g2_IOPadVdd, "355.00, 2205.00", FS, 395.00, 2427.00
   49, ``VDD``, core supply, left, sg13g2_IOPadVdd, "140.00, 2080.00", FW, 98.00, 2120.00
   50, ``IOVSS``, I/O supply, left, sg13g2_IOPadIOVss, "140.00, 1965.00", FW, 98.00, 2005.00
   51, ``VSS``, core supply, left, sg13g2_IOPadVss, "140.00, 1850.00", FW, 98.00, 1890.00
   52, ``test_pulse``, input, left, sg13g2_IOPadIn, "140.00, 1735.00", FW, 98.00, 1775.00
   53, ``IOVDD``, I/O supply, left, sg13g2_IOPadIOVdd, "140.00, 1620.00", FW, 98.00, 1660.00
   54, ``VDD``, core supply, left, sg13g2_IOPadVdd, "140.00, 1505.00", FW, 98.00, 1545.00
   55, ``shutter``, input, left, sg13g2_IOPadIn, "140.00, 1390.00", FW, 98.00, 1430.00
   56, ``VSS``, core supply, left, sg13g2_IOPadVss, "140.00, 1275.00", FW, 98.00, 1315.00
   57, ``clk_core``, input, left, sg13g2_IOPadIn, "140.00, 1160.00", FW, 98.00, 1200.00
   58, ``VDD``, core supply, left, sg13g2_IOPadVdd, "140.00, 1045.00", FW, 98.00, 1085.00
   59, ``rst_n``, input, left, sg13g2_IOPadIn, "140.00, 930.00", FW, 98.00, 970.00
   60, ``spi_sclk``, input, left, sg13g2_IOPadIn, "140.00, 815.00", FW, 98.00, 855.00
   61, ``spi_cs_n``, input, left, sg13g2_IOPadIn, "140.00, 700.00", FW, 98.00, 740.00
   62, ``spi_mosi``, input, left, sg13g2_IOPadIn, "140.00, 585.00", FW, 98.00, 625.00
   63, ``spi_miso``, output, left, sg13g2_IOPadOut16mA, "140.00, 470.00", FW, 98.00, 510.00
   64, ``IOVSS``, I/O supply, left, sg13g2_IOPadIOVss, "140.00, 355.00", FW, 98.00, 395.00

.. End of the generated table.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Rail
     - Voltage
     - Pads (bottom, right, top, left)
     - DC current
     - Basis
   * - ``VDD``, ``VSS``
     - 1.2 V (1.08 to 1.32 V)
     - 10 (2, 2, 3, 3) and 10 (2, 3, 3, 2)
     - 18.3 mA at 140 MHz, 20.2 mA at 160 MHz, at 1.2 V (R)
     - the core's power without the pads (Core clock grades, below) less the
       front ends' 7.68 mW
   * - ``VDDA``, ``VSSA``
     - 1.2 V
     - 2 and 2, top
     - 6.4 mA (estimate)
     - 256 front ends at 25 uA, from their abstract
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V (3.0 to 3.6 V)
     - 6 (2, 2, 1, 1) and 6 (1, 1, 2, 2)
     - 13.2 mA (estimate)
     - eight lanes toggling at 50 MHz and ``lane_clk`` at 100 MHz into 8 pF

The power comes from the power check of run R at each grade, at the typical
corner on the testbench's workload run, which runs the core clock at the
grade's period. Core clock grades, below, gives it by level. The power check
does not split the pads' 39.89 mW (R) between ``VDD`` and ``IOVDD``. At 3.3 V
it would be 12.1 mA, close to the 13.2 mA above.

The kit names no DC limit for its pad cells, so the pad check rates each
supply pad at 140 mA (70 um of Metal2 at 2 mA/um) and the analog pad at
49.5 mA. It counts the core's whole power without the pads on ``VDD`` and
scales it to 1.32 V, which gives the current on each core supply pad in Core
clock grades, below. The worst I/O case is the bottom side's single ``IOVSS``
pad carrying the whole 13.2 mA, and each analog supply pad carries 3.2 mA.

The static IR drop is limited to 3% per rail, 1% inside the double column and
2% at the top, because the drops of the two levels add. The drops of run R at
each grade are given in Core clock grades, below.

``VDDA`` and ``VSSA`` enter through two pads each on the top side and reach the
double columns through their TopMetal1 stripes. The ir check's log of the top
gives 19.8 mW (R) drawn from ``VDDA`` at 140 MHz and 21.4 mW (R) at 160 MHz,
which is the eight double columns' whole power, where the front ends take
7.68 mW. Their drops are therefore well above what the front ends' current
alone would cause.

Clocks
------

The three input clocks are mutually asynchronous. Both modes are timed with a
derate of 0.95 (early) and 1.05 (late), and all inputs are driven with a
0.5 ns transition.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Period
     - Uncertainty, setup / hold
     - Insertion, slow / fast
     - Skew, slow / fast
   * - ``clk_core``
     - 57, left
     - 7.142 ns (140 MHz), 6.25 ns (160 MHz grade)
     - 0.215 / 0.05 ns, 0.188 / 0.05 ns at 160 MHz
     - 1.965 / 0.828 ns (R)
     - 0.467 / 0.209 ns (R)
   * - ``clk_ro``
     - 18, right
     - 10 ns (100 MHz)
     - 0.30 / 0.05 ns
     - 2.061 / 0.914 ns (R)
     - 0.593 / 0.306 ns (R)
   * - ``spi_sclk``
     - 60, left
     - 50 ns (20 MHz), idle low
     - 1.5 / 0.05 ns
     - 0.689 / 0.295 ns (R)
     - 0.008 / 0.003 ns (R)
   * - ``lane_clk``
     - 9, bottom, output
     - 10 ns, ``clk_ro`` inverted
     - 0.30 / 0.05 ns
     - \-
     - \-
   * - all three inputs in ``shift``
     - as above
     - 40 ns (25 MHz), in phase
     - 1.2 / 0.05 ns
     - \-
     - \-

The limits are 0.6 ns of skew in each domain and 3.5 ns of insertion from the
pad. The insertion and skew are those of the Clock report of run R on the
ECO'd top, which ``make checks-eco1`` writes at each grade with the ECO's
functional SDC, and which the hand-off holds as ``clock_report.rst`` (140
MHz) and ``clock_report_160.rst``. Both give the same arrivals. The ECO's new
``clk_core`` registers stand inside their domain's range. The latest
``clk_ro`` pin at both corners is one of the ECO's new registers,
``u_mask_control.u_mask_sync.q[4]``, at 2.061 ns at slow and 0.914 ns at fast,
against 2.015 ns and 0.852 ns for the latest of the other ``clk_ro`` registers
(``u_drain.queue[13]``). The report counts an SRAM clock pin with its internal
delay and a double column's clock pin with the insertion of its timing view,
and gives every arrival. For the macro clock pins it gives:

.. list-table::
   :header-rows: 1

   * - Pins
     - Arrival at the pin, slow / fast
     - With internal delay, slow / fast
     - Largest gap to their flops, slow / fast
     - Worst hold into the macro, slow / fast
   * - eight ``A_CLK`` (core)
     - 0.969 to 0.979 / 0.419 to 0.422 ns (R)
     - 1.497 to 1.620 / 0.619 to 0.655 ns (R)
     - 0.462 / 0.207 ns (R)
     - 0.995 / 0.389 ns (R)
   * - eight ``B_CLK`` (readout)
     - 0.956 to 0.979 / 0.414 to 0.423 ns (R)
     - 1.468 to 1.583 / 0.608 to 0.644 ns (R)
     - 0.546 / 0.243 ns (R)
     - 1.132 / 0.445 ns (R)
   * - eight double column ``clk``
     - 0.998 to 1.006 / 0.430 to 0.434 ns (R)
     - 1.914 to 1.922 / 0.815 to 0.819 ns (R)
     - 0.423 / 0.199 ns (R)
     - 0.249 / 0.079 ns (R)

Inside each double column, the hit, TOA and TOT flops of every pixel (14 a
pixel, 448 in all) are clocked through a clock gate of the pixel's own, which
stops their clock in the cycles where none of them can change. The gate is held
open by ``scan_en`` in scan shift, so the chains keep their length, and during
reset. The configuration flops sit behind one gate a superpixel. The tree
builder balances the gated branches against the free ones (synchronizers and
arbiter) inside the double column. From the double column's ``clk`` pin, its
724 registers are reached in 0.961 to 1.044 ns (R) at slow and 0.384 to
0.434 ns (R) at fast, a skew of 0.083 and 0.050 ns (R), and the pixels' gated
flops among them in 0.961 to 1.044 ns and 0.384 to 0.431 ns (R) (Clock
report, Double column branches).

Port budgets
~~~~~~~~~~~~

All outputs drive 8 pF. The budgets are those at the pads, from the
constraints of each mode and the top's sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Reference
     - Budget
   * - ``lane_data[7:0]``
     - ``func``
     - rising edge of ``lane_clk`` at its pin
     - output delay 4.5 ns (setup at the board) and -1.0 ns (hold)
   * - ``spi_mosi``, ``spi_cs_n``
     - ``func`` (``spi_mosi`` also ``shift``)
     - rising edge of ``spi_sclk``
     - input delay 0 to 20 ns
   * - ``spi_miso``
     - ``func``, ``shift``
     - rising edge of ``spi_sclk``
     - output delay 0 to 22 ns, sampled by the master one period later
   * - ``buf_full``
     - ``func``, ``shift``
     - none
     - at most 10 ns from its flop, a level read without a clock
   * - ``rst_n``, ``shutter``
     - ``func`` (``shutter`` also ``shift``)
     - none
     - asynchronous, wire to the synchronizers at most one core period
   * - ``test_pulse``
     - ``func``, ``shift``
     - none
     - at most 0.32 of a core period from the pad to the double columns and
       0.18 from a double column's pin to its front ends, so half a period
       from the chip's pin to every front end (3.571 ns, 3.125 ns at
       160 MHz)
   * - ``scan_in[3:0]``
     - ``func``
     - ``clk_core``
     - input delay 0 to 2 ns, reaching no register
   * - ``scan_in[3:0]``
     - ``shift``
     - ``clk_core``
     - input delay 0 to 10 ns
   * - ``lane_data[3:0]``
     - ``shift``
     - ``clk_ro``
     - output delay 0 to 10 ns

``lane_clk`` is ``clk_ro`` inverted at the lane flops' clock leaf and
delayed by a dlygate4sd3 and a dlygate4sd1, so the board samples the lanes on
its rising edge in the middle of the eye. The chip's budget ends at its pins.
The margins below are all that the board has for the skew between its lane
traces and ``lane_clk``.

.. list-table::
   :header-rows: 1

   * - Margin
     - Slow
     - Typical
     - Fast
   * - lanes, setup at the board
     - 1.278 ns (R)
     - 1.016 ns (R)
     - 0.820 ns (R)
   * - lanes, hold at the board
     - 1.436 ns (R)
     - 2.029 ns (R)
     - 2.431 ns (R)
   * - chip, setup in ``func``, 140 MHz
     - 0.134 ns (R)
     - 1.016 ns (R)
     - 0.820 ns (R)
   * - chip, setup in ``func``, 160 MHz
     - 0.134 ns (R)
     - 0.880 ns (R)
     - 0.820 ns (R)
   * - chip, hold in ``func``
     - 0.249 ns (R)
     - 0.117 ns (R)
     - 0.079 ns (R)
   * - double column, setup / hold, 140 MHz
     - 0.474 ns (R)
     - \-
     - 0.069 ns (R)
   * - double column, setup / hold, 160 MHz
     - 0.323 ns (R)
     - \-
     - 0.069 ns (R)
   * - flat across both levels, setup / hold, 140 MHz
     - 0.385 ns (R)
     - \-
     - 0.083 ns (R)
   * - flat across both levels, setup / hold, 160 MHz
     - 0.385 ns (R)
     - \-
     - 0.083 ns (R)

The lane margins are the worst over the eight ``lane_data`` pins in the top's
sign-off timing, and are the same at both grades because ``clk_ro`` does not
change. At slow the chip's worst setup path at both grades is in the drain,
on ``clk_ro``, from ``u_drain.head[3]`` to ``u_drain.head[18]`` through 15 of
the ECO's new cells, with +0.134 ns. At fast it is the lane output at both
grades. At the typical corner it is the lane output at 140 MHz and the test
pulse's bound from the pad to the double columns at 160 MHz. Hold does not
depend on the grade. Flat timing reads the flow's own extraction and gives
the drain's worst path on the same two registers with +0.385 ns. It therefore does not bound the chip's setup on this layout, and
the sign-off's figure does.

``make check-test-pulse`` (``scripts/test_pulse.tcl``) times ``test_pulse``
flat from the chip's pin to the ``test`` pins of all 256 front ends, through
both levels' routed netlists and the sign-off's extraction of both levels at
each corner, stitched into one SPEF, and fails if the latest
arrival is later than half a core period. The arrivals from the pin do not
depend on the grade. In ns (R):

.. list-table::
   :header-rows: 1

   * - Double column
     - Slow
     - Fast
   * - 0
     - 1.064 to 2.067
     - 0.418 to 1.066
   * - 1
     - 1.063 to 2.069
     - 0.421 to 1.072
   * - 2
     - 1.081 to 2.107
     - 0.427 to 1.086
   * - 3
     - 1.087 to 2.115
     - 0.434 to 1.095
   * - 4
     - 0.981 to 1.997
     - 0.400 to 1.057
   * - 5
     - 1.136 to 2.175
     - 0.467 to 1.136
   * - 6
     - 1.148 to 2.189
     - 0.477 to 1.148
   * - 7
     - 1.151 to 2.193
     - 0.480 to 1.151
   * - all 256 front ends
     - 0.981 to 2.193, spread 1.212
     - 0.400 to 1.151, spread 0.750

At slow the latest front end, in double column 7, is 1.378 ns inside the
140 MHz bound of 3.571 ns and 0.932 ns inside the 160 MHz bound of 3.125 ns.
The sign-off runs time the two shares apart. At slow they give the top's path
from the pad to the double column pins 0.733 ns of slack at 140 MHz and
0.447 ns at 160 MHz, and the double column's path from its pin to the front
ends 0.630 ns and 0.469 ns (R).

The SPI master must also hold ``spi_cs_n`` high for at least one ``spi_sclk``
period between transactions.

Core clock grades
-----------------

The same layout is judged at 140 MHz and at 160 MHz. Only the core clock
changes, to 6.25 ns with 0.188 ns of setup uncertainty at 160 MHz. The
readout, SPI, lane and scan clocks, the outline and every limit are the same at
both grades. The TOA bin and range and the dead and fill times in ns are given
in the Viburnum-ROC interface (Core clock grades).

Each level has one functional SDC for each grade, and its scan shift SDC serves
both:

.. list-table::
   :header-rows: 1

   * - Grade
     - Chip
     - Double column
   * - 140 MHz, ``func``
     - ``constraints/viburnum_func.sdc``
     - ``constraints/double_column_func.sdc``
   * - 160 MHz, ``func``
     - ``constraints/viburnum_func_160.sdc``
     - ``constraints/double_column_func_160.sdc``
   * - both, ``shift``
     - ``constraints/viburnum_shift.sdc``
     - ``constraints/double_column_shift.sdc``

The 160 MHz files are written from the 140 MHz ones by
``scripts/grade_sdc.py``, which changes only the core clock's period and setup
uncertainty. Every budget taken from the core period is therefore the same
share of it at both grades. The bounds of one core period (``rst_n``,
``shutter`` and the crossings between clock domains) are 6.25 ns at 160 MHz,
and the test pulse's half period is 3.125 ns. The hand-off set's ``func`` and
``func_160`` files are the plain forms of these.

The flow builds both levels with the 160 MHz SDCs, and the four sign-off runs
read the same databases and double column views. The layout figures in these
notes therefore hold at both grades. The setup margins of the core paths
differ (Port budgets, above), and so does the power:

.. list-table::
   :header-rows: 1

   * - Figure
     - 140 MHz
     - 160 MHz
   * - eight double columns with their front ends
     - 19.82 mW (R)
     - 21.36 mW (R)
   * - the top's cells and SRAMs
     - 9.86 mW (R)
     - 10.60 mW (R)
   * - core, without the pad cells
     - 29.68 mW (R)
     - 31.96 mW (R)
   * - pad cells
     - 39.89 mW (R)
     - 39.87 mW (R)
   * - chip
     - 69.57 mW (R)
     - 71.83 mW (R)
   * - DC current of each core supply pad, at 1.32 V
     - 2.72 mA (R)
     - 2.93 mA (R)

The double columns' line is eight times the power of the double column's own
sign-off run at the grade, 2.478 and 2.670 mW (R), which the top's power
check adds to that of its own cells; the top's line is the rest of the core.
Release 1.2.1's notes took the split from ``make power-breakdown``, which
does not read the ECO'd top's run, since that run names two DEF files, its
own and the start of the ECO.

The static IR drop of each rail, in % of its 1.2 V, is that of the IR sum
check on both levels' sign-off reports of each grade:

.. list-table::
   :header-rows: 1

   * - Rail
     - Double column, 140 / 160 MHz
     - Top, 140 / 160 MHz
     - Sum, 140 / 160 MHz
   * - ``VDD``
     - 0.028 / 0.032 (R)
     - 0.191 / 0.206 (R)
     - 0.219 / 0.238 (R), 2.63 / 2.85 mV (R)
   * - ``VSS``
     - 0.047 / 0.054 (R)
     - 0.219 / 0.236 (R)
     - 0.266 / 0.290 (R), 3.19 / 3.48 mV (R)
   * - ``VDDA``
     - 0.001 / 0.001 (R)
     - 0.969 / 1.044 (R)
     - 0.970 / 1.045 (R), 11.62 / 12.52 mV (R)
   * - ``VSSA``
     - 0.001 / 0.001 (R)
     - 0.992 / 1.069 (R)
     - 0.994 / 1.071 (R), 11.92 / 12.82 mV (R)

Resets
------

``rst_n`` low clears all domains at once. Bring the chip up in this order:

1. Power the supplies with ``rst_n`` low, ``test_mode`` and ``scan_en`` low,
   ``spi_cs_n`` high and ``shutter`` low.
2. Start ``clk_core`` and ``clk_ro``. ``spi_sclk`` stays idle low.
3. Release ``rst_n`` with both clocks running and ``spi_cs_n`` high. The core
   and readout domains leave reset two edges of their own clock later, and the
   SPI slave at once. The buffers stay held until both domains are out of
   reset.
4. The lanes carry 0 while the readout domain is in reset, then sixteen
   training pairs, then frame headers and idle words. The board takes the word
   phase from the training pair (Viburnum-ROC interface, Lanes).
5. Configure over SPI. The configuration chains come out of ``rst_n`` with
   all pixels unmasked and at trim 0, and 160 writes to ``CONFIG_SHIFT`` load
   them. On a release 1.3 chip with a known dead buffer, apply its mask
   (Buffer mask, below). Then raise ``shutter`` to open the first frame.

The four-state reset check held ``rst_n`` low for 400 ns with every clock
running, and found no unknown value at the outputs or in the watched units
after the release: in run R on the patched RTL (1,554 signals) and on the
ECO'd top's netlist with the double column's (1,390 register outputs, the
ECO's 76 new registers among them), and in release 1.2.1's build on its own
RTL and netlists. No shorter reset pulse has been simulated.

Two soft resets are started over SPI through ``SOFT_RESET`` (0x02). Each is a
pulse of 16 core cycles (114 ns at 140 MHz, 100 ns at 160 MHz), and a write
of the same reset while it runs is ignored.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Lanes
   * - ``rst_n``
     - everything
     - nothing
     - 0, then training pairs
   * - core soft reset, bit 0
     - pixels' hits, column logic, end of column, sequencer, frame number,
       both sides of every buffer, the drain's frame state
     - registers, configuration chains, the lanes' word phase
     - idle words after the words already in the serializer (at most four)
   * - readout soft reset, bit 1
     - drain, lane serializer, both sides of every buffer
     - the whole core domain
     - 0, then training pairs

The hits of the frames that pass during a soft reset are lost and their
headers are not sent.

Buffer mask (release 1.3)
-------------------------

Release 1.3 can leave chosen double columns out of the readout, so that a
chip with one failed buffer can still be used. Releases 1.3.1 to 1.3.3 have
the same function, and what is said here of release 1.3 holds for them. The
rules are given in the Viburnum-ROC interface (Buffer mask).

Software tells the two releases apart by ``REVISION`` (0x0A). A read request
naming 0x0A is followed by any transaction, whose last 16 bits return the
value. Release 1.3 returns 1. Release 1.2.1 has no register there and returns
0. ``CHIP_ID`` is 0x5652 on both.

A buffer whose every word fails parity, as with a dead SRAM read port, stops
the readout of a release 1.2.1 chip and of a release 1.3 chip without a mask.
With buffer ``d`` dead, the board sees the following:

- The lanes carry the header of a frame and the hits of double columns 0 to
  ``d - 1``, and then only idle words. With buffer 0 dead no header is sent
  at all.
- ``PARITY_ERRORS`` counts every word that double column ``d`` writes, 33
  for a fully hit frame, because the drain keeps reading and dropping them.
- The other buffers fill, their bits in ``STATUS[7:0]`` rise and
  ``buf_full`` goes high, while the bit of buffer ``d`` stays 0. Their double
  columns then stop, no new frame opens, and ``FRAME`` stops counting.

After a soft reset, a frame in which every pixel is hit shows which buffer it
is, because the lanes stop before the hits of double column ``d``. A release
1.2.1 chip with a dead buffer cannot be read out.

To mask double column ``d`` on a release 1.3 chip:

1. Write ``BUFFER_MASK`` (0x09) with bit ``d`` set, together with the bits
   of any other dead buffer.
2. In a later transaction, write ``SOFT_RESET`` (0x02) with bit 1 for a
   readout soft reset or bit 0 for a core soft reset. Both sides of the
   buffers apply the mask during the buffer hold that either one starts.
3. If the readout soft reset was used, take the word phase again from the
   training pairs. The frame numbers run on. After a core soft reset the
   frame numbers start again from 0 and the word phase is kept.
4. Optionally set the mask bits of that double column's pixels in the
   configuration chain. The masked double column still runs and finishes its
   frames, and this saves its pixels' power.

``BUFFER_MASK`` reads back the value written whether or not a soft reset has
applied it, so the lanes are the check that the mask took effect: headers
follow again, and no hit carries the masked double column. The dead and fill
times do not change.

``rst_n`` clears ``BUFFER_MASK`` and both sides' applied copies, so after
power-up and after every ``rst_n`` every buffer is read again and a dead
buffer stops the readout again. The board must keep the mask, and write and
apply it with a soft reset after each one.

Test and scan
-------------

In test mode ``lane_data[3:0]`` carry the four scan chain outputs and
``lane_data[7:4]`` are 0. A test runs as follows:

1. Hold ``rst_n`` high and ``spi_cs_n`` low, and raise ``test_mode`` for the
   whole test. The reset synchronizers are then bypassed, so ``rst_n`` acts on
   all registers at once, and ``spi_cs_n`` high would clear the SPI slave's
   flops in the chains.
2. Raise ``scan_en`` and drive ``clk_core``, ``clk_ro`` and ``spi_sclk`` at
   25 MHz, in phase.
3. Shift through ``scan_in[3:0]`` and read ``lane_data[3:0]``. One load takes
   1,797 x 40 ns = 71.9 us.
4. Capture with ``scan_en`` low at the shift clock, with the flops that take
   data from another domain masked.
5. Leave test mode with ``rst_n`` low, then bring the chip up as above.

.. list-table::
   :header-rows: 1

   * - Chain
     - In
     - Out
     - Double columns
     - Top flops
     - Lockup latches
     - Flops in all
   * - 0
     - ``scan_in[0]``
     - ``lane_data[0]``
     - 0 and 1
     - 305
     - 2
     - 1,753
   * - 1
     - ``scan_in[1]``
     - ``lane_data[1]``
     - 2 and 3
     - 349
     - 1
     - 1,797
   * - 2
     - ``scan_in[2]``
     - ``lane_data[2]``
     - 4 and 5
     - 289
     - 1
     - 1,737
   * - 3
     - ``scan_in[3]``
     - ``lane_data[3]``
     - 6 and 7
     - 287
     - 1
     - 1,735

The counts are those of the ECO stage's scan chain list in run R, with 724
flops in each double column, and run R's scan shift check gives the same
chain lengths. The ECO's 76 new flops joined chains 0 (16) and 1 (60), and
the hand-off's chain list gives their places. Within a chain the top's flops run
``clk_core`` first, then ``spi_sclk``, then ``clk_ro``, with a lockup latch
at each change of clock. The scan shift check of run R flushed all four
chains on the ECO stage's netlist with no wrong bit. In ``shift`` the top has
0.733 ns (R) of setup slack at slow, on the test pulse's bound from the pad
to the double columns, and 0.079 ns (R) of hold slack at fast, at both
grades.

Double column timing view
-------------------------

The top times each double column through its timing view, the Liberty model
that the double column's flow writes at each corner from its routed database
(``double_column_slow.lib``, ``double_column_typ.lib`` and
``double_column_fast.lib`` in the hand-off set). The view is written from the
functional constraints with ``scan_en`` left free, so ``scan_in``,
``scan_en`` and ``scan_out`` keep the arcs of their registers in both modes.
The top's hold repair therefore sees the path from each ``scan_in`` pad into
its first double column and the hop between columns.

Four ports are still not timed through the view:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Reason
   * - ``clk``
     - The clock. The view gives its insertion as the clock tree path, which
       the Clock report adds at the pin.
   * - ``bias[2:0]``
     - Analog, with no arc. The sign-off configurations of both levels
       declare them analog ports.
   * - ``test_pulse``
     - No arc, because the pulse is bounded by path delays on both sides of
       the pin: the top bounds the pad to the pin (0.32 of a core period) and
       the double column the pin to every front end (0.18). The whole path is
       timed flat by ``make check-test-pulse`` (Port budgets).
   * - ``scan_en``
     - The view carries its arcs, but the top holds it by case analysis in
       both modes (0 in ``func``, 1 in ``shift``), so they are never
       exercised. A capture mode that switches ``scan_en`` would need them.

``make check-port-timing`` (``scripts/port_timing.tcl``) times the top in each
mode at the slow and fast corners twice, once with the views and once flat,
with each double column's own netlist and the chip's stitched SPEF. It
compares the worst setup and hold slack through every signal pin of every
double column. The gap is the slack with the view less the flat slack, so a
positive gap means that the view is optimistic for that check and a negative
gap that it is pessimistic.

Each run times every pin check twice, with the clock reconvergence pessimism
removal (CRPR) and without it, and keeps the credit of each worst path. A
path that leaves a double column on ``column_done`` and comes back into it on
``all_done`` shares the column's own clock tree between launch and capture,
but the view ends that tree at ``clk``, so only flat timing gives the path its
full credit. The check therefore fails where the view is pessimistic by more
than 10 ps without the credit, or optimistic by more than 10 ps with or
without it. ``make port-timing-summary`` reads the same runs and writes every
pin check to ``checks/port_timing/summary.csv`` in the build, with both gaps
and both credits, and a table of the largest optimism per pin, the margins
below and the pin checks whose gap the credit moves by more than 10 ps.

The figures are those of run R's checks on the ECO'd top, with the SPEF
stitched as corrected under Hold optimism on ``shutter_sync``, below. The
comparison is the same at both grades (``build/eco1/checks/port_timing`` and
``build/eco1/checks_160/port_timing``). It passes in both modes at both
corners, with none of the 560 pin checks over 10 ps, since pessimism is
judged without the credit. The largest optimism of the view in ps (R), over
both modes, the eight double columns and every bit of a bus, is given below
("none" where the view is never optimistic).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pin
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``all_done``
     - 1.1
     - none
     - 0.1
     - none
   * - ``column_done``
     - none
     - 1.5
     - none
     - 0.9
   * - ``config_in``
     - 2.3
     - none
     - 1.5
     - none
   * - ``config_out``
     - 0.8
     - 2.8
     - none
     - 0.7
   * - ``config_rst_n``
     - none
     - 2.9
     - none
     - 2.0
   * - ``config_shift``
     - 2.1
     - none
     - 1.3
     - none
   * - ``hit_pixel[4:0]``
     - none
     - 1.8
     - none
     - 0.9
   * - ``hit_ready``
     - 2.1
     - none
     - 1.7
     - none
   * - ``hit_toa[7:0]``
     - none
     - 1.9
     - none
     - 0.8
   * - ``hit_tot[3:0]``
     - none
     - 1.9
     - none
     - 0.8
   * - ``hit_valid``
     - none
     - 2.2
     - none
     - 0.7
   * - ``rst_n``
     - 1.4
     - none
     - 0.9
     - none
   * - ``scan_in``
     - 2.1
     - none
     - 1.3
     - none
   * - ``scan_out``
     - 0.2
     - 1.4
     - 0.4
     - 0.8
   * - ``shutter_sync``
     - 0.5
     - none
     - 0.1
     - none
   * - ``tot_enable``
     - 1.6
     - none
     - 1.4
     - none

With the credit, the largest pessimism is 25.4 ps (R) at slow and 8.5 ps (R)
at fast, both in hold on ``all_done`` of double column 4, whose paths leave a
double column and come back into it, so that the view loses the clock
reconvergence credit of the column's own tree. In setup ``all_done`` is never
pessimistic at slow and at most 1.1 ps (R) pessimistic at fast. Without the
credit, no pin is more than 4.1 ps (R) pessimistic at slow and 2.2 ps (R) at
fast, both in setup on ``config_rst_n``. Release 1.2.1's databases gave up to
5.6 ps of optimism and 7.5 ps of pessimism at fast, and 36.6 ps of setup
pessimism on ``all_done`` at slow. Why the gaps are smaller on release
1.3.2's databases was not traced.

The remaining gaps, of 4.1 ps at most, have the same sign at nearly every pin:
the view is optimistic for setup at the inputs and for hold at the outputs,
and pessimistic the other way round. The exceptions are ``config_rst_n``, an
input whose gaps mostly take the outputs' sign (up to 2.9 ps of hold optimism
and 4.1 ps of setup pessimism), which was not traced, and ``config_out`` and
``scan_out`` in setup, with at most 0.8 ps of optimism. The pattern comes from
the clock pin. The view applies the top's slew at ``clk`` as an ideal ramp and
then adds the column's own wire to its first clock buffer, while flat timing
takes the top's buffer and that wire as one network. On the release 1.1
databases the first buffer saw 0.156 ns of slew at slow in the view and
0.147 ns flat, so the column's clock reached its registers about 5 ps later in
the view. These slews were not measured again on later databases.

When the top is timed with the view, 5 ps must be added to the required
setup margin and to the required hold margin at both corners (R). Each is the
largest optimism of its check and corner, 2.3 ps and 2.9 ps at slow and
1.7 ps and 2.0 ps at fast, rounded up to a multiple of 5 ps.

Hold optimism on ``shutter_sync``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section explains the fix to the stitched SPEF, and its figures are those
of the release 1.1 databases. In the release 1.1 build the comparison gave the
view up to 64.8 ps of hold optimism at slow and 21.8 ps at fast on
``shutter_sync``, up to 30 ps on the scan pins and ``tot_enable``, and
131.1 ps of setup pessimism on ``all_done``, and these notes asked for hold
margins of 65 ps and 25 ps. The view was right and the flat reference was
not.

The stitched SPEF kept every capacitor of a double column's port nets, but the
timer grounds a coupling capacitor only at a node whose own net is the net
being read. A cell pin inside a double column belongs to the column's port
net, not to the top net that the port net joins in the stitched file, so the
couplings listed at such pins were dropped. On ``shutter_sync`` that is
1.82 fF of the port net's 6.84 fF, all at the pin of the column's input
buffer. The view's pin capacitance (9.13 fF at slow) holds the whole port net
and the buffer's pin, as the double column alone sees them.

The shutter reaches the eight double columns from the sequencer's synchronizer
through a chain of four sg13g2_buf_1, which drive one to three column pins
each, three of them over 45 to 83 fF of wire. The missing load sped up every
stage, so the gap grew along the chain, from 10.9 ps at double columns 0 and 1
to 64.8 ps at double columns 5 to 7 (slow). The view's hold arc itself agrees
with the double column timed alone at the slews of the view run (0.2981 ns
against 0.2987 ns at slow, 0.1466 ns against 0.1474 ns at fast), and both
levels apply the same 0.95 and 1.05 derates. Hold at ``shutter_sync`` of
double column 6 on the release 1.1 databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - View
     - Flat, as released in 1.1
     - Flat, corrected
   * - load of the last buffer (pF)
     - slow
     - 0.1045
     - 0.0990
     - 0.1045
   * - arrival at the pin (ns)
     - slow
     - 3.8417
     - 3.7770
     - 3.8417
   * - hold slack (ns)
     - slow
     - 2.5496
     - 2.4848
     - 2.5548
   * - load of the last buffer (pF)
     - fast
     - 0.1054
     - 0.0999
     - 0.1054
   * - arrival at the pin (ns)
     - fast
     - 1.5816
     - 1.5567
     - 1.5817
   * - hold slack (ns)
     - fast
     - 0.9658
     - 0.9440
     - 0.9703

``scripts/stitch_spef.py`` now writes the couplings at the pins of a port net
as ground capacitors at those pins, which is what the timer makes of every
other coupling. With that SPEF, flat timing of the release 1.1 databases gives
the same setup slack as before (+1.078 ns in ``func``, +3.471 ns in
``shift``) and +0.039 ns of hold in both modes, against +0.032 ns. The
release 1.2 build stitches its SPEF with the corrected script.

Front-end contract
------------------

The front end (``pixel_frontend``) is a black box in the project's flow. Its
abstract is a LEF, a Liberty file at each corner and a Verilog stub, written
by the project. The analog team's layout and netlist replace the stand-in and
must match the abstract.

Each double column places 32 front ends, one at each end of each 52.92 um
row, on its outer edges at y = 1.46 um within the row. The left one is placed
R0 and the right one MY at x = 143 um, so the signal pins of both face the
digital strip. The outline is 25 x 50 um. Pin shapes are given for R0.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Layer and shape (um)
     - Load
     - Note
   * - ``disc``
     - out
     - Metal3, x 23.8 to 25, y 17.54 to 17.74
     - at most 0.1 pF
     - asynchronous, no timing arc, at most 1.0 ns of wire to its
       synchronizer
   * - ``trim[3:0]``
     - in
     - Metal3, x 23.8 to 25, 0.2 um tall at y 20.06, 22.58, 25.10, 27.62
     - 3 fF each
     - static, from the configuration chain
   * - ``mask``
     - in
     - Metal3, x 23.8 to 25, y 30.14 to 30.34
     - 4 fF
     - static, from the configuration chain
   * - ``test``
     - in
     - Metal3, x 23.8 to 25, y 32.66 to 32.86
     - 5 fF
     - ``test_pulse`` gated by the mask bit, within 0.18 of a core period of
       the double column's pin (1.286 ns at 140 MHz, 1.125 ns at 160 MHz)
   * - ``bias[2:0]``
     - analog
     - Metal4, full height, x 1.14 to 1.74, 3.06 to 3.66, 4.98 to 5.58
     - 5 fF each
     - common to all 256 front ends, from the top pads
   * - ``VSSA``
     - ground
     - Metal5, x 0.5 to 24.5, y 2 to 5
     - \-
     -
   * - ``VDDA``
     - supply
     - Metal5, x 0.5 to 24.5, y 45 to 48
     - 25 uA
     - 30 uW at 1.2 V in the Liberty

The abstract reserves these shapes for the front end. The double column routes
over the rest of the outline on Metal3 (at the pins), Metal4 and Metal5, and
runs its ``VDDA`` and ``VSSA`` stripes on TopMetal1 beside the via stack, so
the analog layout must keep its metal inside them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Reserved for the front end (um)
   * - Metal1, Metal2
     - the whole outline
   * - Metal3
     - the whole outline except x 23.38 to 25, y 17.12 to 33.28, where only
       the pins lie
   * - Metal4
     - the bias pins and the via stack, x 9.5 to 15.5, y 22 to 28
   * - Metal5
     - the supply pins and the via stack
   * - TopMetal1
     - the via stack
   * - TopMetal2
     - x 2.5 to 22.5, y 15 to 35, centred on the via stack

The sensor input climbs from the bump through the via stack at the centre of
the outline, (12.5, 25). The 20 um bump pad is not part of the front end. It
sits on TopMetal2 at the centre of the pixel, 29.5 um from the stack, and a
6 um TopMetal2 link joins the two. The double column reserves both as
TopMetal2 blockages, and its GDS marks each of them with the PDK's TopMetal2
no-fill layer (134/23), so the top's fill keeps out of them.
``make check-bump-keepout`` (``scripts/bump_keepout.py``) counts the 512
reserved areas (256 pads and 256 links) in the chip GDS and fails if any fill
lies inside one. The double column also keeps 0.6 um of routing clearance
outside the front end's Metal1 to Metal3 edges, for the wide-metal spacing.

The stand-in layout is the cell ``pixel_frontend`` inside the double column's
GDS. It holds the outline, each pin as drawn metal with its pin shape and
label, and the obstructions drawn as metal, and no devices. The analog
team's GDS replaces that cell, under the same name and size, and their
netlist replaces the stub in LVS. The sign-off's DRC and LVS have seen only
the stand-in, so both levels must be checked again with the real layout.

Front ends abut across the edge between two double columns: the right-hand
front end of one and the left-hand front end of the next stand side by side,
so metal that reaches the outline joins the neighbour's. The PDK allows no
metal wider than 30 um in both directions without a slit (rules Slt.c of its
maximal rule set), so the stand-in's Metal1 to Metal3 keep-outs carry the
PDK's slits, 2.8 x 20 um, two on each layer, such that no point of them lies
over 14 um from a slit however they are joined. The real layout must meet the
rule in the same place, with its neighbour's metal taken into account.
``make check-matrix-drc`` runs the PDK's main and maximal decks on the top's
eight double columns cut out together as placed, which the sign-off's decks
do not judge, since they read each double column as a block that passed its
own run.

The biases reach the front ends as plain wires. Each of ``bias[2:0]`` runs
bare from its analog pad to the bias pins of all eight double columns, and
inside each double column to all 32 front ends. Repair is kept off the three
nets at both levels from the floorplan on, and antenna diodes are the only
cells that may hang on them. The top's floorplan check fails unless each bias
net runs from its pad to all eight double columns with no other cell on it.

The bump pads and links themselves are not drawn. The GDS has no metal and no
passivation opening at the 256 bump sites, only their reservation, and the
reservation is what this design guarantees. The front end's layout or the
bump process must draw them, which is an open item for the analog and sensor
teams.

Bump map
--------

``bump_map.csv`` in the hand-off set has a header line and then one line for
each of the 256 pixels, in order of double column and pixel index. It is
written by ``scripts/bump_map.py`` from the placement of the double columns in
the top's DEF, of the front ends in the double column's DEF, and from the
reserved pads and links, and the script fails unless every pad is centred on
its pixel, joined to a via stack and on the pixel grid.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Meaning
   * - ``double_column``
     - 0 to 7 from left to right
   * - ``side``
     - 0 for the left pixel column of the double column, 1 for the right one
   * - ``row``
     - 0 to 15 from the bottom (next to the buffers) to the top
   * - ``pixel_index``
     - 2 x ``row`` + ``side``, the pixel index of the hit word
   * - ``matrix_column``
     - 2 x ``double_column`` + ``side``, 0 to 15 from left to right
   * - ``matrix_row``
     - equal to ``row``
   * - ``x_um``, ``y_um``
     - centre of the bump pad in die coordinates, in um to three decimals

The bumps form one uniform grid of 16 x 16 at a pitch of 84 um in x and
52.92 um in y, across the double column boundaries. Matrix column ``c`` and
row ``r`` have their bump at x = 632.40 + 84 c and y = 1,334.34 + 52.92 r,
from (632.40, 1,334.34) to (1,892.40, 2,128.14). Each bump pad is 20 um
square on TopMetal2, with gaps of 64 um in x and 32.92 um in y. The top's
TopMetal2 straps run in the 32.92 um gaps between rows of pads. The map is the
design's intent until the pads are drawn (Front-end contract, above).

Estimates
---------

These figures rest on an abstract or on a single corner and are estimates:

- everything that depends on the front end, which is the abstract's: its
  current of 25 uA, the 6.4 mA on ``VDDA``, the front ends' share of the power,
  the analog pads' current and the ``VDDA`` and ``VSSA`` IR drop, and the
  loads in the pin table,
- the power, taken at the typical corner only, with activity from a
  simulation without cell delays, so glitches are left out, and with each
  double column at the power of its own run at the same grade, 2.478 mW (R)
  at 140 MHz and 2.670 mW (R) at 160 MHz,
- the DC currents derived from that power, and the static IR drops, which
  use the same activity,
- the I/O current, which is the lanes' 8 pF load at their highest toggle rate
  and not a measured figure, and the pads' DC ratings, which come from their
  abstract and the technology LEF, since the kit gives none,
- the slow and fast parasitics, which are the one extraction with its
  capacitance scaled (Parasitics, above).

The top is timed through the double column's timing views (Double column
timing view, above). The flat timing check of run R, with both routed netlists
and their parasitics, covers the paths across the two levels. The double
column, the SRAMs and the kit's pad cells are black boxes in the top's DRC and
LVS. The double column passed its own, and the insides of the SRAMs and pad
cells are the kit's.
