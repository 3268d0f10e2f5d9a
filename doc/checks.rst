Project checks
==============

The sign-off command judges each level of Viburnum-ROC on its own. What spans
both levels, or what it does not measure, is checked by short scripts
written for the project. Each one is a make target in ``scripts/checks.mk``,
prints the database, netlist or report that it read with its date (the commit
for RTL), and fails when an input, a section of it or a tool is missing.
``make -k checks`` runs them all at the 140 MHz grade, and ``make checks-160``
runs those that the core clock grade changes at 160 MHz (`Core clock
grades`_).

Every check has a bad input under ``tests/cases``, and ``make check-cases``
shows each check failing on it. A case that passes fails that target.

The ECO'd chip is checked by ``make checks-eco1``: the checks that a grade
changes, at both grades, with port timing, the scan shift simulation, the
PDK's decks on the matrix, the TopMetal2 spacing, the front-end slits and the
four-state reset check of the patched RTL and the ECO'd top's netlist
(``check-xreset-eco1``), run with ``build/eco1`` as the build folder. That
folder is laid out like the build folder, with the ECO'd top in
``build/eco1/viburnum`` and links to the double column's databases and runs
and to the ECO configurations' runs, and the top's functional SDC adds the
ECO's crossing. Their results are in the release records. In release 1.3.3
every check passed at both grades (Release 1.3.3, Build).
``case-xreset-eco1`` removes the buffer mask register's reset and expects
an unknown applied mask. The table below is release 1.2.1's, with the lane
and test pulse rows as they stand since release 1.3.2 and the rows of the
PDK's decks since release 1.3.3.

Checks
------

The status below is that of the release build (Release 1.2.1): ``make
signoff`` from a clean checkout of commit 2cb9f6b, whose last steps ran ``make
-k checks`` and ``make checks-160`` on the databases it had just built and
judged. Every check in the table passed at both grades. Where a figure differs
between the grades, the 160 MHz one is named.

.. list-table::
   :header-rows: 1

   * - Check
     - What it measures
     - Limit
     - Target
     - Status
   * - Four-state reset
     - A four-state simulation of the chip with every clock running, ``rst_n``
       low for 400 ns and the other inputs held. Every value of the control
       outputs (``lane_data``, ``lane_clk``, ``spi_miso``, ``buf_full``) and of
       the control units is read from 50 ns before the release to 300 ns
       after it. In a netlist the units' register outputs are read.
     - no unknown value
     - ``check-xreset``
     - passes on the RTL and on both synthesized netlists
   * - Flat utilization
     - The double column's standard cells and front ends times the eight
       copies, the top's standard cells and the eight SRAMs, over the top's
       core area. Fill and decap cells are not counted.
     - 56 +- 2%
     - ``check-utilization``
     - passes at 57.5% of the 1,782.72 x 1,784.16 um core (57.4% in
       release 1.1, 57.0% in release 1.0, 59.0% on the first 1,750 um core).
       It reads the top's ``route.def``, which the ECO stage left unchanged
   * - Hold-buffer area
     - Area of the cells named ``holdN`` by hold repair and of every
       ``sg13g2_dlygate*`` cell, over the standard-cell area, for each level
       after the clock tree.
     - 8%
     - ``check-hold-buffers``
     - passes (double column 0.06%, top 3.79%)
   * - Clock report
     - Arrivals from the clock pads at the slow and fast corners on the top
       after its ECO stage, with the sign-off's extraction of that database
       and the top's functional SDC of the grade (``--top-sdc``; on the
       ECO'd top, that of the ECO configuration, with the ECO's crossing).
       Skew and insertion in each domain, every SRAM and double column clock
       pin against the flops that launch into it or capture from it, hold
       slack at those pins, and the clock trees. Written to
       ``build/checks/clock_report.rst``, which names its command and
       database.
     - skew 0.6 ns per domain and between a macro pin and its flops,
       insertion 3.5 ns, hold slack at the macros >= 0
     - ``clock-report``
     - passes (skew 0.467 ns in ``clk_core`` and 0.519 ns in ``clk_ro`` at
       slow, insertion 1.956 and 2.009 ns; 0.109 ns over the double column's
       registers, and every short path across its gated branches with
       positive slack, +0.120 ns of hold the least at fast and +0.806 ns of
       setup at slow, +0.298 ns at 160 MHz). The report is committed as
       :doc:`clock_report`
   * - IR drop of both levels
     - The ``drop/NET`` items of the ir check in both levels' sign-off
       reports, added for ``VDD``, ``VSS``, ``VDDA`` and ``VSSA``.
     - 3% of the supply
     - ``check-ir-sum``
     - passes (``VDD`` 0.205%, ``VSS`` 0.230%, ``VDDA`` 0.835%, ``VSSA``
       0.856%, and 0.222%, 0.249%, 0.898% and 0.921% at 160 MHz)
   * - Supply pad current
     - DC current of each core supply pad, each I/O supply pad and each lane
       pad, from the top's ``power_mw`` less ``pad_power_mw``, or else from the
       specification's power estimate.
     - each pad's DC limit, rated from its abstract and the technology LEF's
       current densities
     - ``check-pad-em``
     - passes with 28.4 mW without the pads, 30.6 mW at 160 MHz (2.60 mA a
       core supply pad, 2.81 mA at 160 MHz, and 13.2 mA at most on an I/O
       supply pad against 140 mA, 3.2 mA against 49.5 mA on an analog pad)
   * - Scan shift
     - A random pattern shifted through the four chains with ``test_mode`` and
       ``scan_en`` high and all clocks in phase at 25 MHz, compared at
       ``lane_data[3:0]``.
     - every bit returns after exactly the chain's length
     - ``check-scan-shift``
     - passes (1,738, 1,737, 1,737 and 1,734 flops with lockup latches),
       so the pixels' clock gates are open in shift
   * - Flat timing
     - The top's netlist after its ECO stage, with every double column's own
       routed netlist in place of its timing view, in each mode at the slow
       (setup) and fast (hold) corners. The parasitics are one SPEF of the
       chip, in which ``scripts/stitch_spef.py`` joins each double column's
       port nets to the top's nets.
     - slack >= 0
     - ``check-flat-timing``
     - passes (``func`` setup +0.998 ns, +0.599 ns at 160 MHz, hold
       +0.072 ns, ``shift`` setup +4.004 ns, hold +0.072 ns). It also lists
       the worst hold path at fast from the pixels' gated flops into the
       column register (+0.197 ns), from the column register into the end of
       column (+0.287 ns) and from the gated flops into the end of column,
       at a scan input (+0.277 ns). Before the views carried scan arcs, hold
       failed by 0.502 ns at the four ``scan_in`` pins
   * - Plain SDC
     - Each level's SDC in each mode, sourced on its routed netlist (the
       double column's final stage, the top after its ECO stage) with the
       sign-off's extraction at the slow, typical and fast corners, one corner
       a session, and written back by the timer with every budget as a plain
       number. Each file is then read alone on the same database. The worst
       setup and hold slack of every clock and check, and of every port, must
       match those of the source SDC, and the source SDC must give the
       sign-off's worst slacks. Written to ``build/checks/plain_sdc``.
     - 1 ps
     - ``check-plain-sdc``
     - passes in all twelve files (63 budgets of the double column in
       ``func`` and 61 in ``shift`` made plain, none in the top)
   * - Sensor bump map
     - The centre of every pixel's bump pad in die coordinates, from the
       placement of the double columns in the top's DEF, of the front ends in
       the double column's DEF, the sensor via stack in the front end's LEF and
       the TopMetal2 pads and links that the double column reserves. Written
       to ``build/checks/bump_map.csv`` with the double column, side, row,
       pixel index, matrix column and matrix row.
     - 256 distinct pads, each centred on its pixel and joined to a via stack
       inside its front end, on the pixel pitch in the specification's
       numbering
     - ``check-bump-map``
     - passes (matrix column 0, row 0 at 632.400, 1,334.340 um and column 15,
       row 15 at 1,892.400, 2,128.140 um)
   * - Bump keep-out
     - TopMetal2 fill in the chip's GDS inside the areas that the double
       column marks TopMetal2 no-fill, its reserved bump pads and links.
     - 512 areas, no fill inside
     - ``check-bump-keepout``
     - passes (512 areas, no fill inside)
   * - Lanes at the board
     - ``lane_data`` against ``lane_clk`` at the board's 8 pF, one corner a
       session, on the top after its ECO stage with that stage's extraction.
       The database is read as it stands, so the check never starts a stage
       of the flow. A stage without its SPEF fails.
     - 4.5 ns setup and 1.0 ns hold at the board, as margins >= 0 at both
       corners
     - ``check-lanes``
     - passes on the ECO'd top of release 1.3.3 (margins of 1.199 ns over
       the setup and 1.436 ns over the hold at slow, 0.806 ns and 2.384 ns at
       fast). Before release 1.3.2 the check printed the margins without
       judging them
   * - Test pulse
     - ``test_pulse`` from the chip's pin to all 256 front-end ``test`` pins,
       flat through both levels' routed netlists with the sign-off's
       extraction of both levels at the corner stitched into one SPEF, at
       slow and fast, one corner a session. The grade's functional SDC is read without its own
       ``test_pulse`` lines, which split the path at the double column pins.
       The earliest and latest arrival of each double column and of the chip
       are written to ``build/checks/test_pulse``.
     - latest arrival within half a core period (3.571 ns, 3.125 ns at
       160 MHz)
     - ``check-test-pulse``
     - passes on the ECO'd top of release 1.3.3 (0.981 to 2.193 ns at slow,
       0.400 to 1.151 ns at fast, as in release 1.3.2). Release 1.3.1's ECO'd top failed it, with
       3.942 ns at slow on the flow's extraction
   * - The PDK's decks on the matrix
     - The top's eight double columns cut out of the chip's GDS whole, as
       placed, with nothing else (``scripts/matrix_gds.py``), under the PDK's
       main and maximal KLayout decks with the recommended rules and without
       the density rules (``scripts/kit_drc.py``). The sign-off's decks read
       each double column as a block that passed its own run, so they do not
       judge the metal of two double columns together. A run that ends
       without its marker database or the maximal deck's totals fails.
     - no marker
     - ``check-matrix-drc``
     - passes on the ECO'd top of release 1.3.3 (0 markers). On release
       1.3.2's top, its first two double columns gave 48 markers, Slt.c on
       Metal1 to Metal3 at each of the 16 rows of their shared edge
   * - TopMetal2 beside wide lines
     - Each TopMetal2 shape of the chip's GDS that has a part wider than 5 um
       against every TopMetal2 shape that is not part of it, as the PDK's
       recommended rule TM2.bR states it: 5 um of space where the two run
       side by side for over 50 um. The PDK's deck runs the rule as a
       separation between TopMetal2 and its own wide part, which reports no
       pair of lines (``scripts/tm2_wide_spacing.py``)
     - no pair
     - ``check-tm2-spacing``
     - passes on the ECO'd top of release 1.3.3 (0 pairs among 472 wide
       shapes). Release 1.3.2's ECO'd top gave 26 pairs: 24 strap sets 4 um
       apart and the ring's two TopMetal2 sides 3 um apart
   * - Front-end slits
     - Two rows of front-end stand-ins abutted as across the edge of two
       double columns, under the PDK's main and maximal decks as above
     - no marker
     - ``check-frontend-slits``
     - passes (0 markers); without the slits, 6 markers (Slt.c on Metal1 to
       Metal3, two each)

Besides these, three project checks guard the pixel's clock gate and the
testbenches, each with a failing case under ``tests/cases`` or a mutated copy:

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Target
     - Status
   * - Gate enable assertions
     - ``gate_covers_change`` and ``gate_closed_idle`` in ``pixel``, checked
       in every testbench run in both simulators and in the sign-off's bench
       check. The cases remove the hit's wait for its grant from the enable,
       and keep the gate open.
     - ``case-gate-enable-no_read_wait``, ``case-gate-enable-never_closed``
     - pass in every run; each case stops the ``single_hit`` run on its
       assertion
   * - Directed benches
     - The double column alone: TOA and TOT at the column register for
       pulses that outlast the TOA range and pulse again, pulses still high
       at the close, and hits at the edges of the frame. The chip: the same
       long and second pulses on all 256 pixels, checked on the lanes
       (Testbench notes, Directed testbench of the double column).
     - ``bench-column``, ``case-bench-column-tot``, ``bench-chip-tot``,
       ``case-bench-chip-tot``
     - pass; each fails on its ``tot_release`` mutant
   * - Chip testbench in the project's simulator
     - Every run of the chip testbench at 7.142 ns and at 6.25 ns, since a
       simulator that rounds the core clock period shows only at 6.25 ns
       (Testbench notes, Second revision). The cases end the core-side
       buffer hold one core edge late and one early in a copy of
       ``clock_reset``, each run in ``hold_edge`` at both periods, and put
       the double column's ``tot_release`` mutant in every pixel of a copy
       without the assertions, run in ``counters``.
     - ``bench``, ``case-hold-edge-late_end``, ``case-hold-edge-early_end``,
       ``case-tb-tot-release``
     - ``bench`` passes 24 of 24 in CI; each case fails as it should in
       ``make check-cases`` of the release build at both grades and in CI
   * - Power breakdown
     - Both levels' power check split by group and unit, with the clock
       network traced in the DEF that each check read. The instances must add
       up to the report's ``power_mw`` within 0.5%.
     - ``power-breakdown``, ``case-power-breakdown``
     - passes (68.29 mW, 28.40 mW without the pads, and 70.47 mW and
       30.60 mW at 160 MHz)

``make timing-classes`` gives the worst flat setup path of each path class
at both grades on the top of release 1.2.1 and fails on a class below 0
(``case-timing-classes``, a 4 ns core clock). ``make extraction-compare`` and
``make next-state-activity`` write figures
for the records and judge nothing, but stop on an input that they cannot read
(``case-interconnect-capacitance``).

The port timing comparison (``make check-port-timing``) runs with the checks
of both grades. It times the top with the double columns' views and flat with
the stitched SPEF, and compares the worst setup and hold slack through each of
their 35 signal pins, in both modes at slow and fast, against 10 ps in each
direction. On the release 1.1 build it failed: the view was optimistic by up
to 64.8 ps at slow and 21.8 ps at fast (hold on ``shutter_sync``) and
pessimistic by up to 131.1 ps and 58.4 ps (setup on ``all_done``). That
optimism came from the stitched SPEF, which lost the couplings at the cells'
pins on the double columns' port nets. With the stitching corrected
(``case-stitch-spef-coupling``), the release 1.1 databases gave at most
5.0 ps of optimism. On the release 1.2 and 1.2.1 builds both grades give the same
comparison: at most 6.8 ps of optimism at slow and 5.6 ps at fast. The
pessimism of ``all_done`` (70.1 ps and 27.4 ps in hold) is the clock
reconvergence credit of paths that leave a double column and come back into
it, which only flat timing gives. The comparison therefore times every pin
check with and without the credit, judges pessimism without it and optimism
on the larger gap, and passes at both grades with at most 8.6 ps of
pessimism (``case-port-timing-uncredited``; run record "Port timing: the
view's pessimism on all_done"). ``make port-timing-summary`` gives the
largest optimism per pin and the margins that the integration notes quote.

Core clock grades
-----------------

One layout is signed off at 140 MHz and at 160 MHz (Specification, Speed
grade of 160 MHz). The make variable ``GRADE`` chooses the grade of the
checks: empty for 140 MHz and ``160`` for the second grade. It picks each
level's functional SDC (``constraints/LEVEL_func_160.sdc``), the sign-off
runs that the checks read (``build/signoff/LEVEL_160/``) and the folder that
they write (``build/checks_160/``). The DEFs, netlists and double column views
are the same at both grades, and so is the stitched SPEF of flat timing, which
stays in ``build/checks/flat/``.

``make checks-160`` runs flat utilization, the hold-buffer area, the clock
report, the IR sum, the supply pad current, flat timing, the lanes and the port
timing comparison with its summary, all at 160 MHz. The checks of the RTL, the
netlists and the layout alone run with ``make checks`` only. ``make signoff``
runs the four configurations one at a time, each double column before its top,
and then the checks at both grades.

- The clock report gives the setup slack of the double column's short paths at
  both core clocks side by side, whichever its grade. Its verdict is that of
  its own grade.
- At 160 MHz the supply pad current is taken from the top's power check alone,
  because the specification's power estimate is for 140 MHz. Without that
  check it fails (``case-pad-em-grade``).
- ``check-grade-sdc`` holds each committed 160 MHz SDC to what
  ``scripts/grade_sdc.py`` writes from its 140 MHz source, which changes only
  the core clock's period and setup uncertainty. ``make grade-sdc`` writes them
  again after a change of the source. Its case (``case-grade-sdc``) gives a
  source that sets the period twice and a grade SDC left at 6.4 ns.

These checks were first run at 160 MHz on the release 1.1 layout, with sign-off
runs of the timing checks alone at 160 MHz on both levels. The flow was still
built at 140 MHz.

.. list-table::
   :header-rows: 1

   * - Check
     - 140 MHz (release 1.1)
     - 160 MHz
   * - Flat timing, ``func`` setup at slow and hold at fast
     - +1.078 ns, +0.032 ns
     - +0.213 ns, +0.032 ns
   * - Flat timing, ``shift`` setup at slow and hold at fast
     - +3.471 ns, +0.032 ns
     - +3.471 ns, +0.032 ns
   * - Short paths across the double column's branches, least setup slack at
       slow
     - +0.598 ns (enable to gate)
     - +0.046 ns (pixel gated to arbiter, data)
   * - Clock skew and insertion, macro pins against their flops, hold of the
       short paths
     - pass
     - the same figures
   * - Port timing, largest optimism of the view at slow and fast
     - 64.8 ps, 21.8 ps (hold on ``shutter_sync``)
     - 64.8 ps, 21.8 ps (hold on ``shutter_sync``)
   * - Lanes at the board
     - pass
     - the same margins, because ``clk_ro`` and the lanes do not change
   * - IR sum, supply pad current
     - pass
     - not run: the 160 MHz runs had no power or IR check

The IR sum and the pad current at 160 MHz were tried on copies of the 140 MHz
reports under the 160 MHz names, and read them as at 140 MHz. The release 1.2
build ran every check of both grades on its own sign-off runs (Checks,
above).

Notes
-----

- The reset check reads every signal of ``clock_reset``, ``spi_slave``,
  ``register_file``, ``config_loader``, ``frame_sequencer``,
  ``end_of_column``, ``drain``, ``lane_serializer``, ``column_arbiter`` and the
  ``buf_full`` flop. The drain's ``read_data`` and ``next_head`` are left out
  because they carry the SRAM's output, which is unknown until the first read.
- The netlists are simulated with the PDK's cell models and no specify blocks.
  The scan chains flushed correctly in the simulator with these models, so no
  delay on ``Q`` was needed.
- A database counts only if it is newer than the level's ``place.def``, and a
  netlist for scan only if it is newer than the chains that the flow wrote.
- An SRAM clock pin is counted late by its internal clock delay, taken as the
  middle of its address pins' setup and hold window in the SRAM's Liberty, at
  the slews of the clock pin and the address pins. This is about 0.55 ns at
  slow and 0.2 ns at fast. Its clock-to-output time is a data delay and is not
  used.
- A double column's clock pin is counted late by the ``max_clock_tree_path``
  of the view that the top was built with.
- Lockup latches stay out of the skew. They open on the other edge and only
  matter in shift mode.
- The flops that talk to a macro are found in the timing graph through the
  arcs that ``func`` leaves enabled, so scan paths are not among them. A
  double column's flops include the other double columns, whose
  ``column_done`` outputs meet in the AND that drives every ``all_done``.
- The sign-off reads the standard cells from the flow platform's Liberty, an
  older revision than the PDK's with slightly different delays. The clock
  report and the plain SDC read the same one, so that their sessions time the
  database as the sign-off does.
- A budget that the SDC counts from the mean clock arrival names a register
  near that mean as its reference pin. The plain SDC gives it from the ideal
  clock edge instead, with that register's late arrival added to a ``-max``
  value and its early arrival to a ``-min`` value, and taken off for an
  output, as the timer counts a reference pin. The arrival differs by corner,
  so there is one file a mode and corner.
- The bump pad is not over its front end. It is centred on its pixel, beside
  the sensor via stack at the front end's centre, and joined to it by a
  TopMetal2 link. The map therefore gives the pad's centre and holds the via
  stack inside the front end.
- The I/O current is that of the nine lane pads driving 8 pF at 3.3 V, the
  lanes at 50 MHz and ``lane_clk`` at 100 MHz. Each I/O supply is shown split
  among all its pads and carried by the bottom side's own pads alone (two
  ``IOVDD``, one ``IOVSS`` at 13.2 mA).
- The PDK's pad views (Liberty, LEF, the README, the HTML reports and the PDF
  datasheets) name no DC or electromigration limit for the pad cells. Each
  pad is rated where its supply pin meets the bond pad or the core edge, since
  the whole current crosses there: the width of the pin times the lowest
  ``DCCURRENTDENSITY`` among its layers, as if only that layer carried it.
  For the supply pads this is 70 um of Metal2 at 2 mA/um, or 140 mA, and for
  the analog pad's core-side pin 24.77 um of Metal2, or 49.5 mA. The metal
  inside the pad cells is not in the abstract and is not judged, so a kit
  limit, when one is given, replaces these (``--limits FILE``). The case uses
  a made-up table of 5 mA.
