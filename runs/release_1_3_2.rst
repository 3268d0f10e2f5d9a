Release 1.3.2
=============

Release 1.3.2 keeps the function, RTL patch, testbench and edit list of
release 1.3.1, so ``REVISION`` still reads 1. It restores three checks and
constraints that were weaker than the documents state, and lays out both
levels again because one of them is a constraint:

- the lane check (``check-lanes``) printed the margins at the board and
  never failed, and timed placement estimates when the stage had no
  extraction;
- ``test_pulse`` was bounded to a core period from the pad to the double
  columns and to half a period from a double column's pin to its front
  ends, so the constraints allowed up to 10.7 ns from the chip's pin
  (9.4 ns at 160 MHz) against the specification's half period, and no run
  timed the whole path;
- CI ran neither coverage nor an early run of the ECO configurations, so no
  CI step read ``constraints/viburnum_eco1.sdc``.

``make timing-classes``, which also printed figures without a verdict, now
fails on a path class below 0.

Changes
-------

Lanes. ``scripts/viburnum_lanes.tcl`` fails when the stage's SPEF is missing
and when either margin is below 0 at either corner, and writes a ``PASS`` or
``FAIL`` line under its ``LANES`` line. ``check-lanes`` runs both corners
before its verdict. The flow's ``viburnum-lanes`` runs the same script. Three
cases must fail: the board's hold requirement raised from 1 ns to 6 ns on the
ECO database (``case-lanes-hold``), the placed top without extraction
(``case-lanes-parasitics``) and the raised hold on the placed top with
placement estimates, which can never pass (``case-lanes-hold-placed``). The
last two run in CI. Before the change, on the top's ECO database as built
from fd2a243, the first case printed the negative margin and passed, and the
second timed estimates and passed:

.. code-block:: text

   LANES eco slow setup 0.991 hold -3.297, lane_clk later by -2.144 ns centres the window
   LANES eco fast setup 0.704 hold -2.478, lane_clk later by -1.591 ns centres the window
   FAIL case lanes_hold: the check passed

Test pulse. The top takes 0.32 of the core period from the pad to the double
column pins and the double column 0.18 from its pin to the front ends, so
the two add up to half a period at both grades: 2.286 + 1.286 ns at 140 MHz
and 2.000 + 1.125 ns at 160 MHz, with which the layout is built. The shift
SDCs keep the 140 MHz shares. In the double column the pulse has no input
delay, as at the top, so its bound counts from the pin (First build, below).
``make check-test-pulse`` times the pin to all 256 front-end ``test`` pins
flat, through both levels' routed netlists and the sign-off's extraction of
both levels at the corner, stitched into one SPEF, at slow and fast, with the grade's functional SDC read without its own
``test_pulse`` lines. It fails on a latest arrival over half the SDC's core
period, and runs in the checks of both grades and in ``make checks-eco1``.
``case-test-pulse`` sets a 3 ns core period.

CI. ``viburnum_eco1`` gets coverage beside lock, design, bench and mutants,
``viburnum_eco1_160`` gets lock, design and coverage, and both get an early
run on the patched netlist through release 1.2.1's floorplan and grid, placed
by wire length with its scan chains (``make eco1-place``). The early run of
the synthesized netlist fails
on the scan lockup latches that the functional SDC names and placement adds,
and the ECO stage's own database needs the routed top, which CI does not
build. Two cases fail in CI: a copy of the patched RTL with the mask
synchronizer renamed, so that the ECO's two crossing constraints match
nothing (``case-eco1-early``), and one with coverage switched off around the
drain's buffer order (``case-eco1-coverage``).

First build
-----------

The first clean build, of commit 3adc961, was stopped after its first
sign-off run. The double column failed ``slack``:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 18 s
           fail setup/func/slow_1p08V_125C: -0.2621 ns (at least 0), test_pulse to g_sp[1].u_superpixel.g_px[7].u_pixel.u_frontend/test; 32 of 2276 endpoints miss, by 7.297 ns in all

The double column gave the port an input delay of 0 against
``at_mean_arrival``, which after the clock tree adds a reference pin. The
path therefore started at the mean clock arrival of the column's registers,
1.010 ns at slow, and only 0.538 ns of the 1.548 ns arrival lay between the
pin and the front end. ``-ignore_clock_latency`` does not remove that start.
Half a period had room for it, and 0.18 of a period has not. The flow had
met the same wall, at -0.384 ns in the double column's final report at
160 MHz, which was not read before the build. Commit 605ff36 removes the
input delay, and the double column's and the ECO'd top's ``slack`` then
passed in short runs (``--only slack,constrained,sdc,exceptions``) before
the next build started.

Build
-----

A clean clone of the repository at e74b7b3 was made in a folder beside the
project, so that the lock check could find the specification's copy, and the
following was run from an empty build folder, one command after the other::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    git commit runs/signoff.csv
    signoff run signoff/CONFIGURATION.toml --release -j 8 --out build/signoff_release/CONFIGURATION
    make check-cases THREADS=8
    make check-cases THREADS=8 GRADE=160

``make signoff`` ran from 04:23:48 to 05:19:20 UTC (55.5 minutes) and exited
with status 0: both levels from the RTL to GDS, the top without the ECO and
its ECO stage, the four whole sign-off runs and ``make checks-eco1`` at both
grades, and release 1.2.1's testbench on the patched RTL and the ECO'd
netlist (24 of 24 on each). The record was committed in the clone as e0b5a25
(a85b1d5 in the repository), and the release runs ran from it with a clean
tree, one at a time, from 05:19 to 05:50 UTC.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - Release run
   * - ``double_column``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, 315 s
   * - ``viburnum_eco1``
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 33 checks, 706 s
   * - ``double_column_160``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, 280 s
   * - ``viburnum_eco1_160``
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 33 checks, 567 s

Beside the release runs, the ``drc`` check of ``viburnum_eco1`` ran alone
with the PDK's extra rules switched on, from a copy of the configuration in
``/tmp`` that differs only in ``extra_rules = true`` (Not as planned).

This is the third clean build of the release's sources. It differs from
the first (3adc961, stopped) in the double column's test pulse input delay
(605ff36) and in how the ECO stage chooses subtrees for the registers that
it clocks by place (e74b7b3). The second, of 605ff36, passed all four
sign-off runs and failed the clock report on ``clk_ro`` skew (0.617 ns at
slow, Not as planned); its record was not kept.

Test pulse and lanes before and after
-------------------------------------

The ECO'd top at both grades. ``make checks-eco1`` in the build timed the
test pulse on the flow's own extraction, stitched, and gave 0.930 to
2.141 ns at slow and 0.411 to 1.148 ns at fast. The check reads the
sign-off's extraction of both levels since 8d39116, and was run again with
it on the same databases and runs, at both grades:

.. code-block:: text

   test pulse slow: earliest 0.981 ns, latest 2.193 ns, spread 1.212 ns, bound 3.571 ns (core period 7.142)
   test pulse fast: earliest 0.400 ns, latest 1.151 ns, spread 0.750 ns, bound 3.571 ns (core period 7.142)
   test pulse slow: earliest 0.981 ns, latest 2.193 ns, spread 1.212 ns, bound 3.125 ns (core period 6.250)
   LANES eco slow setup 1.198 hold 1.437, lane_clk later by 0.119 ns centres the window (extracted)
   LANES eco fast setup 0.806 hold 2.385, lane_clk later by 0.789 ns centres the window (extracted)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Release 1.3.2
   * - test pulse, latest at slow
     - 3.942 ns, **over** 3.571 and 3.125 ns
     - 2.193 ns (2.141 ns)
   * - test pulse, earliest at slow
     - 0.576 ns
     - 0.981 ns (0.930 ns)
   * - test pulse, spread at slow and fast
     - 3.366 and 1.609 ns
     - 1.212 and 0.750 ns (1.211 and 0.736 ns)
   * - test pulse, latest per double column at slow
     - 1.798 (column 0) to 3.942 ns (column 7)
     - 1.997 (column 4) to 2.193 ns (column 7)
   * - lanes, setup and hold margins at slow
     - 0.988 and 1.690 ns
     - 1.198 and 1.437 ns
   * - lanes, setup and hold margins at fast
     - 0.700 and 2.511 ns
     - 0.806 and 2.385 ns

Figures in brackets are on the flow's extraction. The release 1.3.1 figures
come from the same checks on the flow's extraction, run on a build of
fd2a243, whose ECO'd DEF has release 1.3.1's SHA-256 (e07ae7b079c88194);
that build made no sign-off runs. Release 1.3.1's pad fed a chain of
``sg13g2_buf_1`` repeaters that reached double column 7 about 3.05 ns after
the pin; on the new top the column pins are reached within about 1.2 ns at
slow and the column adds at most 0.9 ns.

Figures against release 1.3.1
-----------------------------

``runs/signoff.csv`` keeps release 1.2.1's lines for ``viburnum`` and
``viburnum_160``, whose runs were not made on the new layout. Every other
line that moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3.1
     - 1.3.2
     - Cause
   * - double column ``synth_cells``
     - 3,292
     - 3,348
     - the constraints changed, so synthesis ran again
   * - double column ``cell_area_um2``, ``wire_length_um``
     - 73,483, 173,858
     - 73,772, 174,439
     - the new layout
   * - double column ``setup_slack_ns`` (140, 160 MHz)
     - +0.381, +0.230
     - +0.474, +0.323
     - the new layout
   * - double column ``hold_slack_ns``
     - +0.0780
     - +0.0687
     - the new layout
   * - double column ``power_mw`` (140, 160 MHz)
     - 2.418, 2.603
     - 2.478, 2.670
     - the new layout; not traced by cell
   * - top ``synth_cells``
     - 5,628
     - 5,642
     - the constraints changed
   * - top ``cell_area_um2``, ``wire_length_um``
     - 159,288, 850,632
     - 161,781, 853,820
     - the new layout, and 591 repair and hold buffers in the ECO against 363
   * - top ``setup_slack_ns``
     - +0.003
     - +0.198
     - the new layout
   * - top ``hold_slack_ns``
     - +0.0728
     - +0.0795
     - the new layout
   * - top ``power_mw``, ``core_power_mw`` (140 MHz)
     - 69.11, 29.22
     - 69.56, 29.67
     - the new layout; not traced by cell
   * - top ``power_mw``, ``core_power_mw`` (160 MHz)
     - 71.31, 31.45
     - 71.82, 31.95
     - the same
   * - ``max_delays_ns`` of both levels
     - 4.571 and 17.142 (140 MHz)
     - 3.572 and 21.713
     - the sum of the distinct set_max_delay bounds: the test pulse's shares
       are new values

The project's checks on the ECO'd chip, from ``make checks-eco1`` in the
build, all passed at both grades:

.. list-table::
   :header-rows: 1

   * - Check
     - 140 MHz
     - 160 MHz
   * - clock report
     - ``clk_core`` 0.447 ns, ``clk_ro`` 0.575 ns, ``spi_sclk`` 0.008 ns at
       slow; SRAM clock pins within 0.541 ns of their flops, double column
       pins within 0.404 ns
     - the same arrivals
   * - flat timing, func
     - setup +0.356 ns, hold +0.083 ns
     - the same
   * - flat timing, shift
     - setup +3.984 ns, hold +0.083 ns
     - the same
   * - test pulse
     - latest 2.193 ns against 3.571 ns (sign-off's extraction, run again)
     - latest 2.193 ns against 3.125 ns
   * - lanes
     - setup 1.198 ns, hold 1.437 ns at slow; 0.806 and 2.385 ns at fast
     - the same
   * - hold buffers
     - 3.44% of the top's cell area (379 cells), 0.01% in the double column
     - the same layout
   * - utilization, flat
     - 57.9%
     - the same layout
   * - IR, both levels added
     - ``VDD`` 0.207%, ``VSS`` 0.251%, ``VDDA`` 0.855%, ``VSSA`` 0.877%
     - 0.225%, 0.274%, 0.922%, 0.945%
   * - supply pad current
     - pass, 2.72 mA a core ``VDD`` pad
     - pass, 2.93 mA
   * - port timing, view against flat
     - 0 of 560 pin checks over 10 ps in each mode and corner; optimism at
       most 2.9 ps, pessimism at most 4.1 ps without the reconvergence
       credit (25.5 ps with it, hold on ``all_done``)
     - the same
   * - scan shift
     - pass: chains of 1,753, 1,797, 1,737 and 1,735 flops, 0 bits wrong
     - \-
   * - four-state reset
     - pass on the patched RTL (1,554 signals) and the ECO'd netlist (1,390
       register outputs)
     - \-

The ECO stage added 1,541 cells (release 1.3.1: 1,345) and removed 867
(924), moved and resized none, and the frozen check passed 11 of 11 with
3,675 nets rerouted. 591 of the added cells are repair and hold buffers
(363), and the new wire is 74,418 um, +9.5% (58,109 um, +7.3%). The top's
worst setup path is again a drain head path through the new buffer select
(``u_drain.head[3]`` to ``u_drain.head[18]``, on ``clk_ro``), now at
+0.198 ns at slow in both grades, where release 1.3.1 had +0.003 ns.

The chip testbench's twelve runs took 22.4 s (``double_column``), 25.3 s
(``viburnum_eco1``), 19.7 s and 21.3 s at 160 MHz in the whole runs, under
the 40 s that the sign-off asks for. Mutants: 30 of 30 and 19 of 20 in the
double column (the survivor the first stage of a pixel's discriminator
synchronizer without its reset, as before), 30 of 30 and 20 of 20 in the
ECO'd top, at both grades, coverage 100% of lines and branches at both
levels. The release runs gave the same scores, with benches of 20.6, 23.3,
18.8 and 18.9 s.

Cases
-----

``make check-cases`` at 140 and 160 MHz ran on the build after the release
runs (202 and 206 s). At each grade 44 cases failed as they should, the new
ones among them:

.. code-block:: text

   FAIL lanes eco slow: hold margin -3.552 ns below 0
   FAIL lanes place slow: no extracted parasitics, build/viburnum/place.spef is missing
   FAIL lanes place slow: setup margin -1.357 ns below 0, hold margin -7.305 ns below 0, placement estimates give no verdict
   FAIL test pulse slow: latest arrival 2.112 ns over the bound of 1.500 ns
   FAIL classes: pixel_to_column_register -1.601 ns, grant_to_pixel -1.181 ns, ...
   fail read/func: constraints/viburnum_eco1.sdc:7, constraints/viburnum_eco1.sdc:8: pin 'u_core.u_mask_control.u_mask_sync.stage*/D' not found
   fail pragmas: 1 places switch coverage off, where [[coverage.exclude]] would give the reason: build/checks/cases/eco1_coverage/rtl/drain.sv:105

The test pulse's case ran then on the top without the ECO with the flow's
extraction. Since 8d39116 the check reads the sign-off's extraction, and
``check-cases`` runs the case in the ECO's folder (``case-test-pulse-eco1``,
8156d02), where it failed as it should on the same build: "FAIL test pulse
slow: latest arrival 2.193 ns over the bound of 1.500 ns".

Two did not run at either grade: ``case-clock-report`` and
``case-clock-report-column`` time the top without the ECO with its own
sign-off run's extraction, and that run was not made on the new layout, so
they stopped on "build/signoff/viburnum/report.json is missing" and failed.
Run in the ECO's folder, on the ECO'd top and its runs, both failed as they
should at both grades ("clk_core at slow ... over the limits" and
"synchronizer>pixel_gated/data min at fast ... over the limits").

CI
--

``scripts/ci_steps.txt`` gains, for the ECO'd top, coverage in
``function_viburnum_eco1``, the step ``coverage_viburnum_eco1_160``, the
placement ``flow_viburnum_eco1``, the early runs ``early_viburnum_eco1`` and
``early_viburnum_eco1_160``, and the cases ``case_eco1_early`` and
``case_eco1_coverage``; ``flow_viburnum`` also runs the two lane cases on the
placed top. A dry run of b12be76 on a clean clone with an empty HOME:

.. code-block:: text

   gate_checks: pass (128 s)
   flow_double_column: pass (1 s)
   flow_viburnum: pass (7 s)
   flow_viburnum_eco1: pass (3 s)
   early_viburnum_eco1: pass (8 s)
   early_viburnum_eco1_160: pass (7 s)
   case_eco1_early: pass (9 s)
   function_viburnum_eco1: pass (585 s)
   coverage_viburnum_eco1_160: pass (116 s)
   case_eco1_coverage: pass (118 s)
   ci: 21 passed, 0 failed

It took 597 s in all, within CI's 20-minute aim. The dry run of 158af06
failed three steps, mended in b12be76 (Not as planned).

Not as planned
--------------

- The first clean build (3adc961) failed the double column's sign-off on
  the test pulse (First build). The flow's own final report had shown the
  same path at -0.384 ns at 160 MHz, and it was not read before the build
  started.
- The first build of 605ff36 failed the clock report on ``clk_ro`` skew,
  0.617 ns at slow, because all 28 new registers clocked by place went to
  one readout channel's subtree. A first mend, moving late leaf buffers up
  to the subtree's tap, made the channel's start registers later in the
  stage's own timing (up to 2.046 ns from 2.000 ns), since the tap is a
  ``sg13g2_buf_4``, and was dropped before any sign-off run. The second,
  a cap of half the start registers on the new registers a subtree takes by
  place (e74b7b3), gives 0.575 ns.
- The latest ``clk_ro`` pin at slow and at fast is a new register,
  ``u_mask_control.u_mask_sync.q[4]`` (2.051 and 0.909 ns), 0.033 and
  0.056 ns after the latest start register, so the new registers do not
  all stand among the start registers' arrivals. The skew limit holds with
  25 ps to spare.
- The ECO'd top has 10,390 placed cells, over the 10,000 above which the
  sign-off leaves out the PDK's extra DRC rules, so its runs did not run
  them (release 1.3.1's top was under the limit and ran them). The
  configuration's ``extra_rules = false`` stands as it was. The ``drc``
  check alone with the rules on (above): ``PASS drc 3 of 3 items passed, 732 s``, with the extra rules run.
- ``viburnum`` and ``viburnum_160``, release 1.2.1's top without the ECO,
  were built again on the new constraints as the ECO's start but not signed
  off.
- CI's coverage case for the ECO'd top switches coverage off around the
  drain's buffer order instead of leaving it unreached, which the 90% bar
  cannot see (about 14 of 189 branch points). Its two ECO cases run at
  140 MHz only.
- The CI dry run of 158af06 failed three steps. The double column's own
  constraint check flagged ``test_pulse`` for its missing input delay, and
  now leaves out inputs that a ``set_max_delay`` bounds from the port. The
  placement for the ECO's early runs stopped in scan stitching, "synchronizer
  u_core.u_mask_control.u_mask_sync.stage[4]$_DFF_PP0_ has no second stage",
  because release 1.2.1's timing-driven global placement had put a buffer
  between the two stages on the new constraints; it now places by wire
  length (b12be76). Neither is an input of a layout stage. A copy of the
  patched RTL with the synchronizer renamed ``u_readout_mask_sync`` had met
  the same stop before; the case kept in ``tests/cases`` uses a name that
  the stitcher does not take for a synchronizer.
- No ECO script or patch became unneeded: release 1.2.1's ``eco`` stage and
  the buffer mask ECO both ran on the new layout, so nothing was moved out of
  the build.
- ``make check-cases`` cannot run the two clock report cases without the
  sign-off runs of the top without the ECO (Cases).
- Not run on this build: the power breakdown and the sign-off of the top
  without the ECO.

Hand-off
--------

``make handoff THREADS=8`` ran in the build's clone from commit 158af06, the
records commit, with a clean tree, on the release build's databases
and checks, in 2 min 51 s, and started no stage of the flow: ``handoff
manifest: release 1.3.2, 44 files from commit 158af0615921 (clean)``. The
set holds the same kinds of files as release 1.3.1's, with both levels'
files from the new layout, the SDCs with the test pulse's shares, and both
grades' clock reports, which are ``doc/clock_report.rst`` and
``doc/clock_report_160.rst``. Its README names release 1.3.2.
