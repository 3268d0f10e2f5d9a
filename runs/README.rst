Runs
====

Every run of Viburnum-ROC that decided something is listed here, failed ones
too, with its figures. Setup is judged at the slow corner and hold at the fast
one, in ``func``, by the worst endpoint over the clocks. The lanes are left out
of those columns and judged by the lane check, below the table. Placement
times with ideal clocks, the later stages with the clock trees, and the
routed stage with extracted parasitics. A dash means that the run did not
measure the figure.

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 8 6 9 12 10 10 10

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, slow corner
     - both
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 56,210 double column, 95,667 top
     - `First synthesis and the choice of ROWS <001_first_synthesis.rst>`__
   * - first build, placed
     - double column
     - placement
     - 0.427
     - 0
     - \-
     - \-
     - \-
     - \-
     - `Double column: first DRC and LVS of the filled layout
       <double_column_1_drc_wide_metal.rst>`__
   * - first build, clock tree
     - double column
     - clock tree
     - 0.425
     - 0
     - \-
     - \-
     - \-
     - \-
     - same
   * - first build, routed, filled and streamed
     - double column
     - GDS, DRC and LVS
     - 0.459
     - 0
     - 0.047
     - \-
     - 5 (M2.f)
     - 71,008
     - same
   * - wide-metal keep-outs beside the front ends
     - double column
     - GDS, layout sign-off of 20 checks passed
     - 0.373
     - 0
     - 0.045
     - \-
     - 0
     - 71,213
     - same, and `Double column: layout sign-off of the final database
       <double_column_2_layout_signoff.rst>`__
   * - rebuild after the configuration clock gate fix, placed
     - double column
     - placement
     - 0.371
     - 0
     - 0.092
     - \-
     - \-
     - \-
     - none (``build/double_column/logs/place.log``, 2026-12-20 17:08)
   * - same, clock tree
     - double column
     - clock tree
     - 0.279
     - 0
     - 0.035
     - \-
     - \-
     - \-
     - none (``cts.log``, same date)
   * - same, routed
     - double column
     - route and fill
     - 0.278
     - 0
     - 0.045
     - 1 gcell edge over the reserve, none over the tracks
     - 0 (router)
     - 71,493
     - none (``route.log``, same date)
   * - same, whole sign-off run
     - double column
     - sign-off: 28 checks passed, the figure record failed
     - 0.297
     - 0
     - 0.062
     - \-
     - 0 (deck)
     - 71,493
     - none (``build/signoff/double_column/report.json``, 2026-12-20)
   * - stock clock tree from the pads
     - top
     - clock tree, placement estimate
     - -0.063
     - \-
     - 0.050
     - \-
     - \-
     - \-
     - `Chip top: designed clock trunks and branch balance
       <viburnum_2_clock_trees.rst>`__
   * - designed trunks, regions kept
     - top
     - clock tree, placement estimate
     - -2.289
     - \-
     - 0.104
     - \-
     - \-
     - \-
     - same
   * - designed trunks, regions released
     - top
     - clock tree, placement estimate
     - 1.175
     - \-
     - 0.108
     - \-
     - \-
     - \-
     - same
   * - 40 um SRAM channels
     - top
     - global route, failed
     - \-
     - \-
     - \-
     - 5% of the die over capacity, up to 216%
     - \-
     - \-
     - `Chip top: SRAM channels widened to 64 um for global routing
       <viburnum_3_channels.rst>`__
   * - 64 um SRAM channels, reserve on Metal2 only
     - top
     - global route
     - \-
     - \-
     - \-
     - none over the physical tracks
     - \-
     - \-
     - same
   * - first routed top, 1,750 um core, placed
     - top
     - placement
     - 0.726
     - 0
     - -0.256 (TNS -23.06)
     - \-
     - \-
     - \-
     - `Chip top: first routed layout and GDS <viburnum_5_route.rst>`__
   * - same, clock tree
     - top
     - clock tree
     - 1.377
     - 0
     - 0.104
     - \-
     - \-
     - \-
     - same
   * - same, global route
     - top
     - global route
     - 0.804
     - 0
     - 0.104
     - none over the physical tracks
     - \-
     - \-
     - same
   * - same, routed
     - top
     - detailed route, GDS with seal ring and metal fill
     - 1.166
     - 0
     - 0.076
     - none over the physical tracks, 5 gcell edges over the Metal2 reserve
     - 0 (router), 1,045 (kit deck, main rules)
     - 143,299 top cells
     - same
   * - rerun at the enlarged core, 2,525 um die, placed
     - top
     - placement
     - 0.181
     - 0
     - -0.241 (TNS -23.74)
     - \-
     - \-
     - 144,564 top cells
     - none yet (``build/viburnum/place.odb``, 2026-12-20 17:08)
   * - same, clock tree
     - top
     - clock tree
     - 1.047
     - 0
     - 0.106
     - \-
     - \-
     - 141,432 top cells
     - none yet (``cts.odb``, 17:08)
   * - same, global route
     - top
     - global route
     - 0.846
     - 0
     - 0.106
     - 8 gcell edges over the Metal2 reserve, none over the tracks
     - \-
     - 142,949 top cells
     - none yet (``grt.odb``, 17:09)
   * - same, routed
     - top
     - detailed route, GDS with seal ring and metal fill
     - 1.078
     - 0
     - 0.087
     - as at global route
     - 0 (router), deck not run
     - 142,949 top cells, 56.8% flat
     - none yet (``route.odb``, 17:09, GDS 17:14)
   * - sign-off fixes: trunk names, pad views, pin budgets, bond pads in the GDS, fill, lane leaves
     - top
     - detailed route, GDS with seal ring, metal, Activ and poly fill
     - 0.826
     - 0
     - 0.117
     - none over the tracks
     - 0 (router), deck not run to the end
     - 150,599 top cells, 57.0% flat
     - `Chip top: sign-off of the layout checks <viburnum_8_layout_signoff.rst>`__
   * - scan input hold ECO
     - top
     - ECO on the routed database, GDS
     - 0.822 (flat 0.942)
     - 0
     - 0.039 (flat 0.073, was -0.502)
     - none
     - 0 (router), deck not run
     - 150,599 top cells and 12 delay cells
     - `Chip top: hold ECO on the scan inputs <viburnum_9_scan_in_hold_eco.rst>`__
   * - whole sign-off run at the frozen outline
     - double column
     - sign-off: SIGNOFF PASS, 30 checks
     - 0.297
     - 0
     - 0.062
     - \-
     - 0 (deck)
     - 71,493
     - `Double column: whole sign-off run at RTL freeze
       <double_column_4_frozen_outline.rst>`__
   * - first whole sign-off run of the top
     - top
     - sign-off: DRC failed in 9 rules, two stale pending rows
     - 0.826
     - 0
     - 0.117
     - \-
     - 10,553 (deck, extra rules included)
     - 150,790
     - `Chip top: first whole sign-off runs, DRC fixes and SIGNOFF PASS
       <viburnum_10_signoff_pass.rst>`__
   * - DRC fixes (SRAM side halo, Metal4 fill, bond pad exit metal), whole sign-off run
     - top
     - sign-off: SIGNOFF PASS, 30 checks
     - 0.713
     - 0
     - 0.119
     - none over the tracks
     - 0 (deck, extra rules included)
     - 149,946
     - same
   * - ``make signoff`` from a clean checkout of b762218
     - both
     - RTL to GDS, both sign-off runs and the project's checks: SIGNOFF PASS at both levels, 59 minutes
     - 0.297 / 0.713
     - 0
     - 0.062 / 0.119
     - none over the tracks
     - 0 (deck)
     - 71,493 / 149,946
     - same
   * - testbench with the PDK's SRAM model in place of the project's
     - top
     - RTL simulation: 12 of 12 runs pass in the simulator and in Verilator,
       48 of 48 from random start states, same figures
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Testbench with the PDK's SRAM model <sram_pdk_model.rst>`__
   * - scan arcs in the views, bare bias nets, bump keep-out
     - top
     - RTL to GDS; the ECO stage had no work (route: setup +0.748 ns, hold
       +0.020 ns); sign-off as in the next row
     - 0.754
     - 0
     - 0.039
     - none over the tracks
     - 0 (deck, extra rules included)
     - 150,339
     - `Chip top: scan arcs in the partition's views, bare bias nets and
       bump keep-outs <viburnum_11_scan_arcs.rst>`__
   * - ``make signoff`` from a clean checkout of 5358340 (release build), and
       both ``--release`` runs
     - both
     - RTL to GDS, both sign-off runs and the project's checks: SIGNOFF PASS
       at both levels, 44 minutes; release runs pass
     - 0.297 / 0.754
     - 0
     - 0.062 / 0.039
     - none over the tracks
     - 0 (deck)
     - 71,493 / 150,339
     - `Release 1.0 <release_1_0.rst>`__
   * - power of the release build by level, group and unit, and next-state
       activity of the workload on the RTL
     - both
     - no rebuild: the release's power reports split (92.90 mW, 53.0 mW
       without pads), register changes counted in 8,131 core cycles
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Power of release 1.0 by level, group and unit
       <power_breakdown_1_0.rst>`__
   * - extraction rules against the PDK's interconnect stack, analytical
       models of canonical wires
     - both
     - no rebuild: the platform's rules lie in the models' range, the kit's
       coupling 2.9 to 3.6 times above it
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Extraction rules against the interconnect stack
       <extraction_rules.rst>`__
   * - counter clock gate in every pixel, working build of 9eb730a with both
       whole sign-off runs
     - both
     - RTL to GDS, both sign-off runs: every check passed but the record and,
       at the top, the levels check that reads the double column's verdict
     - 0.408 / 0.916
     - 0
     - 0.043 / 0.062
     - none over the tracks
     - 0 (deck)
     - 73,024 / 150,062
     - `Clock gates on the pixel's counters <viburnum_12_clock_gating.rst>`__
   * - ``make signoff`` from a clean checkout of e8edb35 (release build), and
       both ``--release`` runs
     - both
     - RTL to GDS, both sign-off runs and the project's checks: SIGNOFF PASS
       at both levels, 42 minutes; release runs pass
     - 0.408 / 0.916
     - 0
     - 0.043 / 0.062
     - none over the tracks
     - 0 (deck)
     - 73,024 / 150,062
     - `Release 1.1 <release_1_1.rst>`__
   * - port timing comparison of the release 1.1 databases, with the
       stitched SPEF keeping the couplings at the double columns' pins
     - both
     - flat timing and port timing only: view optimism at most 5.0 ps, 2 pin
       checks over 10 ps in pessimism (``all_done``)
     - 1.078 (flat)
     - 0
     - 0.039 (flat)
     - \-
     - \-
     - \-
     - `Port timing: hold optimism of the view on shutter_sync
       <view_hold_optimism.rst>`__
   * - release 1.1 databases timed with the 160 MHz SDCs
     - both
     - ``--only timing`` of both grade configurations, flat path classes and
       the testbench at 6.25 ns: every class met
     - 0.144 / 0.332 (0.213 flat)
     - 0
     - 0.043 / 0.062
     - \-
     - \-
     - \-
     - `The release 1.1 layout at 160 MHz <grade_160_1_measure.rst>`__
   * - both levels rebuilt with the 160 MHz SDCs (12e53a3), whole runs of
       the 160 MHz configurations
     - both
     - GDS, DRC and LVS pass; gate-level ``hold_edge`` from seed 2 and the
       top's mutant check fail in the locked testbench; timing met
     - 0.230 / 0.708
     - 0
     - 0.078 / 0.073
     - none over the tracks
     - 0 (deck)
     - 73,483 / 150,560
     - `The locked testbench at 160 MHz <grade_160_2_testbench.rst>`__
   * - ``make signoff`` from a clean checkout of 4565028 (release build),
       four whole runs and four ``--release`` runs
     - both
     - RTL to GDS, four sign-off runs and the checks at both grades, 91
       minutes: 140 MHz SIGNOFF PASS at both levels and both release runs
       pass; 160 MHz SIGNOFF OPEN on the listed testbench items
     - 0.381 / 0.708 (140 MHz), 0.230 / 0.708 (160 MHz)
     - 0
     - 0.078 / 0.073
     - none over the tracks
     - 0 (deck)
     - 73,483 / 150,559
     - `Release 1.2 <release_1_2.rst>`__
   * - port timing comparison of the release 1.2 databases, each pin check
       with and without the clock reconvergence credit
     - both
     - port timing only, both grades: pessimism without the credit at most
       8.6 ps, optimism 6.8 ps, 0 pin checks over 10 ps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Port timing: the view's pessimism on all_done <port_timing_crpr.rst>`__
   * - staged testbench revision on the release 1.2 netlists, function
       checks of the four staging configurations
     - both
     - lock, design, bench, coverage, gate-level and mutant checks pass at
       both levels and grades; mutants 30 of 30 and 19 of 20 (double column),
       30 of 30 and 20 of 20 (top)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Testbench revision 2 <testbench_revision_2.rst>`__
   * - ``make signoff`` from a clean checkout of 2cb9f6b (release build),
       four whole runs and four ``--release`` runs
     - both
     - RTL to GDS, four sign-off runs and the checks at both grades, 106
       minutes: SIGNOFF PASS in all four whole runs and in all four release runs (31 and 32 checks at each grade)
     - 0.381 / 0.708 (140 MHz), 0.230 / 0.708 (160 MHz)
     - 0
     - 0.078 / 0.073
     - none over the tracks
     - 0 (deck)
     - 73,483 / 150,559
     - `Release 1.2.1 <release_1_2_1.rst>`__
   * - buffer mask ECO stage, seven trial runs on release 1.2.1's databases
       with partial sign-off runs
     - top
     - ECO stage, GDS and the sign-off's logic, timing and layout checks:
       from setup -2.19 ns (stage's figure, run 1) and -0.601 ns (sign-off,
       run 4) to every judged check passing (runs 6 and 7)
     - 0.277
     - 0
     - 0.074
     - \-
     - 0 (deck, run 7)
     - 162,610 (run 6)
     - `Chip top: the buffer mask ECO stage <viburnum_eco1_1_stage.rst>`__
   * - ``make signoff`` from a clean checkout of fcd3555 (release 1.3 build),
       four whole runs and four ``--release`` runs
     - both
     - RTL to GDS with the ECO stage, four sign-off runs (double column and
       ECO'd top at both grades), 94 minutes: SIGNOFF PASS in all four whole
       runs; SIGNOFF PASS in all four release runs (31 and 33 checks at each grade); the project's checks ran again after three
       paths were mended, and the clock report fails on ``clk_ro`` skew
     - 0.381 / 0.277 (140 MHz), 0.230 / 0.277 (160 MHz)
     - 0
     - 0.078 / 0.074
     - none over the tracks
     - 0 (deck)
     - 73,483 / 162,610
     - `Release 1.3 <release_1_3.rst>`__
   * - ECO stage clock tries 1 to 21 on release 1.2.1's databases, each
       judged by the project's clock report before any sign-off run
     - top
     - ECO stage, the stage's own extraction (tries 1 to 12) and the
       sign-off's (``--only parasitics``, tries 13 to 21); one whole run of
       try 10: from ``clk_ro`` skew 0.671 ns (release 1.3's stage) to
       0.502 ns, new registers within the start registers' arrivals (try 21)
     - 0.309 (try 21, the stage's extraction); 0.285 (try 10, sign-off)
     - 0
     - 0.069 (try 21, stage); 0.052 (try 10, sign-off)
     - \-
     - \-
     - \-
     - `Chip top: clocking the ECO's new registers <viburnum_eco1_2_clocks.rst>`__
   * - ``make signoff`` from a clean checkout of 024bf42 (release 1.3.1
       build), four whole runs and four ``--release`` runs
     - both
     - RTL to GDS with the ECO stage, four sign-off runs (double column and
       ECO'd top at both grades) and the project's checks at both grades,
       103 minutes, exit 0: SIGNOFF PASS in all four whole runs; SIGNOFF PASS in all four release runs (31 and 33 checks at each grade);
       the clock report passes (``clk_ro`` skew 0.502 ns)
     - 0.381 / 0.003 (140 MHz), 0.230 / 0.003 (160 MHz)
     - 0
     - 0.078 / 0.073
     - \-
     - 0 (deck)
     - 73,483 / 159,288
     - `Release 1.3.1 <release_1_3_1.rst>`__
   * - ``make signoff`` from a clean clone of e9e3932 (second build of
       release 1.3.1's sources), four whole runs
     - both
     - RTL to GDS with the ECO stage, four sign-off runs and the project's
       checks at both grades, the four-state reset check of the ECO'd design
       added, 98 minutes, exit 0: SIGNOFF PASS in all four runs (29 and 31
       checks, the lock check not applicable in that clone); the same ECO'd
       DEF, clock reports and sign-off figures as the release build
     - 0.381 / 0.003 (140 MHz), 0.230 / 0.003 (160 MHz)
     - 0
     - 0.078 / 0.073
     - \-
     - 0 (deck)
     - 73,483 / 159,288
     - `Release 1.3.1 <release_1_3_1.rst>`__, After the release

   * - ``make signoff`` from a clean clone of 3adc961 (test pulse shares,
       first build), stopped after its first sign-off run
     - both
     - RTL to GDS with the ECO stage; ``double_column`` SIGNOFF FAIL on
       ``slack``: the test pulse at -0.262 ns, its bound started at the
       mean clock arrival
     - -0.262 (double column, 140 MHz)
     - 7.297
     - \-
     - \-
     - \-
     - \-
     - `Release 1.3.2 <release_1_3_2.rst>`__, First build
   * - ``make signoff`` from a clean clone of 605ff36, four whole runs
     - both
     - RTL to GDS with the ECO stage, four sign-off runs and the project's
       checks, 60 minutes: SIGNOFF PASS in all four runs; the clock report
       fails on ``clk_ro`` skew (0.617 ns)
     - 0.474 / 0.271 (140 MHz), 0.323 / 0.271 (160 MHz)
     - 0
     - 0.069 / 0.079
     - \-
     - 0 (deck)
     - 73,772 / 162,088
     - `Release 1.3.2 <release_1_3_2.rst>`__, Not as planned
   * - ECO stage tries on 605ff36's databases: leaf buffers moved up to the
       tap, then by-place registers capped at half a subtree's start
       registers
     - top
     - ECO stage; the first judged by the stage's own extraction (start
       registers up to 2.046 ns), the second by the sign-off's extraction
       (``--only parasitics``) and the clock report: ``clk_ro`` 0.575 ns
     - 0.198 (the second, sign-off ``--only slack``)
     - 0
     - 0.079
     - \-
     - \-
     - \-
     - `Release 1.3.2 <release_1_3_2.rst>`__, Not as planned
   * - ``make signoff`` from a clean clone of e74b7b3 (release 1.3.2
       build), four whole runs and four ``--release`` runs
     - both
     - RTL to GDS with the ECO stage, four sign-off runs and the project's
       checks at both grades, 55.5 minutes, exit 0: SIGNOFF PASS in all
       four whole runs; SIGNOFF PASS in all four release runs (31 and 33 checks at each grade); every project check passes
     - 0.474 / 0.198 (140 MHz), 0.323 / 0.198 (160 MHz)
     - 0
     - 0.069 / 0.079
     - \-
     - 0 (deck)
     - 73,772 / 161,781
     - `Release 1.3.2 <release_1_3_2.rst>`__
   * - the PDK's main and maximal decks on the whole ECO'd top of a build of
       319d167 (release 1.3.2's sources), and the TopMetal2 spacing script
     - top
     - GDS, 72 minutes: 112 markers each of Slt.c on Metal1, Metal2 and
       Metal3 at the seven edges between double columns, 14 inside the PDK's
       own cells; 26 TopMetal2 pairs under 5 um beside a wide line
     - \-
     - \-
     - \-
     - \-
     - 336 (+ 14 in the PDK's cells)
     - \-
     - `Release 1.3.3 <release_1_3_3.rst>`__
   * - ``make signoff`` in the work tree on the new stand-in and grid,
       stopped after ``viburnum_eco1``
     - both
     - RTL to GDS with the ECO stage, two sign-off runs: SIGNOFF PASS; the
       clock report, IR sum, lanes and test pulse pass; the matrix of double
       columns under the PDK's decks: 0 markers
     - 0.474 / 0.134 (140 MHz)
     - 0
     - 0.069 / 0.079
     - \-
     - 0 (deck)
     - 73,772 / 162,353
     - `Release 1.3.3 <release_1_3_3.rst>`__, Not as planned
   * - ``make signoff`` from a clean clone of fcd8175 (release 1.3.3
       build), four whole runs and four ``--release`` runs
     - both
     - RTL to GDS with the ECO stage, four sign-off runs and the project's
       checks at both grades, 66.5 minutes, exit 0: SIGNOFF PASS in all
       four whole runs; SIGNOFF PASS in all four release runs (31 and 33 checks at each grade); every project check passes
     - 0.474 / 0.134 (140 MHz), 0.323 / 0.134 (160 MHz)
     - 0
     - 0.069 / 0.079
     - \-
     - 0 (deck, and the PDK's decks on the matrix)
     - 73,772 / 162,353
     - `Release 1.3.3 <release_1_3_3.rst>`__

Notes on the columns:

- The double column's rows up to the layout sign-off give the sign-off's
  slack for the routed databases and the flow's own figure for placement and
  clock tree. The rebuild's stage rows are the flow's figures with both
  corners loaded, and the whole sign-off run's row is the sign-off's own.
- The first routed top's figures are those of its record. The rerun's come
  from the flow's timing script by clock on each stage's database, lanes
  aside, run on 2026-12-20 after the rerun.
- The top's area is that of its own standard cells, fill and antenna diodes
  aside. The double column's is its routed cell area, fill aside.
- DRC counts the router's markers, and where the kit's KLayout deck ran, its
  markers. The deck's 1,045 markers on the first top are listed in its record.
  None is a spacing, width or enclosure fault.

The lane check judges ``lane_data`` against ``lane_clk`` at the board, one
corner a session, with the stage's extraction, fails on a margin below 0, and
gives the margins over the 4.5 ns setup and 1.0 ns
hold (`Chip top: forwarded clock against the lane window
<viburnum_4_lane_window.rst>`__):

.. list-table::
   :header-rows: 1

   * - Routed top
     - Slow setup / hold margin (ns)
     - Fast setup / hold margin (ns)
   * - first routed top, 1,750 um core
     - 0.885 / 1.246
     - 0.707 / 2.324
   * - rerun at the enlarged core
     - 1.034 / 1.126
     - 0.762 / 2.266
   * - release 1.0 build, after the ECO stage
     - 1.064 / 1.271
     - 0.748 / 2.332
   * - release 1.1 build, after the ECO stage
     - 1.443 / 1.197
     - 0.909 / 2.303
   * - release 1.2 build, after the ECO stage
     - 0.991 / 1.703
     - 0.704 / 2.522
   * - release 1.2.1 build, after the ECO stage
     - 0.991 / 1.703
     - 0.704 / 2.522
   * - release 1.3 build, the ECO'd top
     - 0.990 / 1.703
     - 0.705 / 2.521
   * - release 1.3.1 build, the ECO'd top
     - 0.988 / 1.690
     - 0.700 / 2.511
   * - release 1.3.2 build, the ECO'd top
     - 1.198 / 1.437
     - 0.806 / 2.385
   * - release 1.3.3 build, the ECO'd top
     - 1.199 / 1.436
     - 0.806 / 2.384

The top's own sign-off ran in parts until the whole runs of
``runs/viburnum_10_signoff_pass.rst``, the second of which passed. The
analog pads' supply feed has its own record, `Chip top: front-end supply
joined to its pads <viburnum_6_analog_pads.rst>`__, and the scan chains theirs,
`Chip top: scan chains through the double columns <viburnum_1_scan.rst>`__.
