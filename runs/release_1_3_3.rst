Release 1.3.3
=============

Release 1.3.3 keeps the function, constraints, RTL patch, testbench and edit
list of release 1.3.2, so ``REVISION`` still reads 1. It meets two of the
PDK's layout rules that release 1.3.2's GDS broke and that no sign-off run
judged, and adds the project checks that judge them.

The PDK's main and maximal decks with the recommended rules and without
density, run by hand through the PDK's ``run_drc.py`` in six parts on a copy
of the ECO'd GDS of a build of 319d167 (release 1.3.2's sources) on this
machine, took 72 minutes and gave:

.. code-block:: text

   Slt.c.M1: 112    Slt.c.M2: 112    Slt.c.M3: 112
   metal1_pin_Offgrid: 12 (in sg13g2_Clamp_P15N15D and sg13g2_Clamp_N15N15D)
   M2.c1: 2 (in RM_IHPSG13_2P_ROWDEC6)

and ``check-tm2-spacing`` on the same GDS gave 26 pairs of TopMetal2 lines
closer than 5 um beside a line wider than 5 um, over runs of 1,310 to
1,823 um: 24 strap sets, 4 um apart, and the ring's two TopMetal2 sides,
3 um apart.

- Slt.c (no metal wider than 30 um in both directions without a slit). Two
  front ends abut across each of the seven edges between double columns.
  The front end's stand-in draws its Metal1 to Metal3 keep-outs, 25 x 50 um,
  as metal, so each pair joined into one piece 50 um wide at each of the 16
  pixel rows. The sign-off's decks read each double column in the top as a
  block that passed its own run, where no two front ends meet.
- TM2.bR (recommended: 5 um beside a TopMetal2 line wider than 5 um over a
  run of more than 50 um). The PDK's deck runs the rule as a separation
  between TopMetal2 and its own wide part, which reports no pair of lines:
  two 8 um lines 4 um apart pass it (``tests/cases/kit_drc/tm2_lines.py``).
- The 14 markers inside the PDK's own cells are the PDK's (Viburnum-ROC,
  Open items). Both whole-chip runs gave them.

Changes
-------

Front-end stand-in (9c53819). ``scripts/frontend_gds.py --slits`` draws the
PDK's slit shapes (datatype 24 of each metal, named ``Metal1.slit`` and so
on in the PDK's layer properties) in every keep-out that meets the outline
and measures 15 um or more each way: 2.8 x 20 um, 1 um inside, placed so
that no point of the keep-out lies over 14 um from a slit, however it is
joined. The front end gets two on each of Metal1 to Metal3. Only the double
column's GDS changes; its database, views and sign-off figures do not.

Top grid (34f6534). A strap set is two 7.5 um straps 5 um apart (8 and 4 um
before), centred on the row boundary as before, so it still spans 20 um and
keeps 6.46 um from the bump pads. The ring's lines are 10 um wide and 5 um
apart (3 um before), on TopMetal1 and TopMetal2.

Checks (0a93162, d51c8ef, 776ee1e).

- ``check-matrix-drc`` cuts the eight double columns out of the chip's GDS
  whole, as placed (``scripts/matrix_gds.py``), and runs the PDK's main and
  maximal decks with the recommended rules, without density, on them
  (``scripts/kit_drc.py``). A run without its merged marker database or
  without the maximal deck's totals fails.
- ``check-tm2-spacing`` checks each TopMetal2 shape with a part wider than
  5 um against every TopMetal2 shape that is not part of it
  (``scripts/tm2_wide_spacing.py``).
- ``check-frontend-slits`` runs the PDK's decks on two rows of stand-ins
  abutted as across a double column edge.
- ``check-chip-drc`` runs the PDK's decks on the whole chip's GDS; markers
  inside the PDK's own cells (``sg13g2_*``, ``RM_IHPSG13_*``) are listed by
  rule and cell and do not fail it. It takes over an hour and is not part of
  ``make checks``.

The first three run in ``make checks-eco1`` and in ``make checks`` at
140 MHz. Cases: ``case-tm2-spacing`` (the old grid's lines: 2 pairs) and
``case-frontend-slits`` (stand-ins without slits: Slt.c.M1, M2 and M3, two
each) fail as they should, and run in CI with ``check-frontend-slits``. By
hand, the first two double columns of release 1.3.2's ECO'd top gave 48
Slt.c markers under the PDK's ``run_drc.py``, and the same pair with the new
stand-in none.

Build
-----

A clean clone of the repository at fcd8175 was made in a folder beside the
project, and the following was run from an empty build folder, one command
after the other::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    git commit runs/signoff.csv
    signoff run signoff/CONFIGURATION.toml --release -j 8 --out build/signoff_release/CONFIGURATION
    make check-cases THREADS=8
    make check-cases THREADS=8 GRADE=160

``make signoff`` ran from 05:15:45 to 06:22:16 UTC (66.5 minutes) and exited
with status 0: both levels from the RTL to GDS, the top without the ECO and
its ECO stage, the four whole sign-off runs and ``make checks-eco1`` at both
grades, and release 1.2.1's testbench on the patched RTL and the ECO'd
netlist (24 of 24 on each). The record was committed in the clone as
37dc604 (deb3b1e in the repository), and the release runs ran from it with a clean tree, one at a time,
from 06:22 UTC.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - Release run
   * - ``double_column``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, 289 s
   * - ``viburnum_eco1``
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 33 checks, 758 s
   * - ``double_column_160``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, 319 s
   * - ``viburnum_eco1_160``
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 33 checks, 661 s

The sign-off's ``drc`` of the ECO'd top ran 591 rules of the PDK's main
deck with density and left out the extra rules, as its configuration says
for over 10,000 cells (10,447 placed). Beside the release runs, ``make
check-chip-drc`` ran on the build's ECO'd GDS from the repository's work
tree at 776ee1e (Not as planned):

.. code-block:: text

   chip drc: the kit's main and maximal decks with the recommended rules, no density, on /var/cache/viburnum/release_build/eco1/viburnum/viburnum.gds (top cell viburnum): 0 markers
   not counted, inside the kit's own cells: 14 markers
     M2.c1 in RM_IHPSG13_2P_ROWDEC6:m135: 1
     M2.c1 in RM_IHPSG13_2P_ROWDEC6:m45: 1
     metal1_pin_Offgrid in sg13g2_Clamp_N15N15D: 4
     metal1_pin_Offgrid in sg13g2_Clamp_P15N15D: 8
   PASS chip drc

It took 77.6 minutes with the main deck in four parts, beside the build's
last steps and the first release runs. Release 1.3.2's GDS gave the same 14
markers inside the PDK's cells.

Kit rules in context
--------------------

From ``make checks-eco1`` in the build:

.. code-block:: text

   matrix: 8 of double_column from build/eco1/viburnum/viburnum.gds, 1344.00 x 846.72 um at (590.40, 1307.88)
   matrix drc: the kit's main and maximal decks with the recommended rules, no density, on build/eco1/checks/matrix_drc/matrix.gds (top cell matrix): 0 markers
   PASS matrix drc
   TM2.bR space 5.0 um beside lines wider than 5.0 um over runs of more than 50.0 um: 0 pairs, 472 wide TopMetal2 shapes in build/eco1/viburnum/viburnum.gds
   PASS tm2 spacing
   front-end slits: the kit's main and maximal decks with the recommended rules, no density, on build/eco1/checks/frontend_slits/abutted.gds (top cell abutted): 0 markers
   PASS front-end slits

Figures against release 1.3.2
-----------------------------

The double column's figures are release 1.3.2's: its database is built
from the same sources and the stand-in is not an input of its layout. The
top was laid out again from its grid on. Its placement, clock tree and
routing stages gave the same stage figures as release 1.3.2's build (setup
+0.471 ns and hold +0.058 ns after routing). The ECO stage on it put back 5
start cells where release 1.3.2's put back 3, and went its own way from
there: its rounds read setup +0.412, +0.399 and +0.391 ns on the stage's
own extraction (release 1.3.2: +0.263, +0.294, +0.362 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3.2
     - 1.3.3
   * - ECO cells added, removed; nets rerouted (sign-off's count)
     - 1,541, 867; 3,675
     - 1,598, 867; 3,721
   * - repair and hold buffers of the ECO; new wire
     - 591; +74,418 um (+9.5%)
     - 648; +74,813 um (+9.6%)
   * - top placed cells
     - 10,390
     - 10,447
   * - top setup slack, both grades (slow, ``clk_ro``, ``u_drain.head[3]``
       to ``u_drain.head[18]``)
     - +0.198 ns
     - +0.134 ns
   * - top hold slack
     - +0.079 ns
     - +0.079 ns
   * - clock skew at slow: ``clk_core``, ``clk_ro``
     - 0.447, 0.575 ns
     - 0.467, 0.593 ns
   * - ``clk_ro`` insertion at slow
     - 2.051 ns
     - 2.061 ns
   * - SRAM and double column clock pins, largest gap to their flops
     - 0.541, 0.404 ns
     - 0.546, 0.423 ns
   * - IR drop, both levels added, 140 MHz: ``VDD``, ``VSS``, ``VDDA``,
       ``VSSA``
     - 0.207, 0.251, 0.855, 0.877%
     - 0.219, 0.266, 0.970, 0.994%
   * - IR drop, 160 MHz
     - 0.225, 0.274, 0.922, 0.945%
     - 0.238, 0.290, 1.045, 1.071%
   * - core power, 140 and 160 MHz
     - 29.67, 31.95 mW
     - 29.68, 31.96 mW
   * - flat timing, func setup at slow (flow's extraction), hold at fast
     - +0.356, +0.083 ns
     - +0.385, +0.083 ns
   * - flat timing, shift setup at slow
     - +3.984 ns
     - +3.948 ns
   * - hold buffers, top
     - 3.44%
     - 3.43% (380 cells)
   * - lanes at slow, setup and hold margins; at fast
     - 1.198, 1.437; 0.806, 2.385 ns
     - 1.199, 1.436; 0.806, 2.384 ns
   * - test pulse, sign-off's extraction
     - 0.981 to 2.193 ns at slow, 0.400 to 1.151 ns at fast
     - the same

The drop on ``VDDA`` and ``VSSA`` rose by about 13% with straps 6% narrower
and the ring's lines 2 um further apart; the largest stays half the top's
2% share. ``clk_ro`` skew is 7 ps under its 0.6 ns limit; the latest
``clk_ro`` pin is, as in release 1.3.2, one of the ECO's new registers.

The project's checks on the ECO'd chip, from ``make checks-eco1`` in the
build, all passed at both grades: utilization 57.9%, hold buffers 3.43% of
the top's cell area (380 cells) and 0.01% in the double column, the clock
report (above), the IR sum, supply pad current (2.72 mA a core pad at
140 MHz, 2.93 mA at 160 MHz, against 140 mA), flat timing (above), lanes
(above), the test pulse, port timing (0 of 560 pin checks over 10 ps in
each mode and corner; optimism at most 2.9 ps, pessimism at most 4.1 ps
without the reconvergence credit and 25.4 ps with it), scan shift (0 bits
wrong) and the four-state reset check of the patched RTL and the ECO'd
netlist, with the three checks of the PDK's decks at 140 MHz (Kit rules in
context).

The chip testbench took 22.6 s (``double_column``), 22.4 s
(``viburnum_eco1``), 23.6 s and 28.7 s at 160 MHz in the whole runs, under
the 40 s that the sign-off asks for. Mutants: 30 of 30 and 19 of 20 in the
double column (the survivor the first stage of a pixel's discriminator
synchronizer without its reset, as before), 30 of 30 and 20 of 20 in the
ECO'd top, at both grades; coverage 100% of lines and branches at both
levels. The release runs gave the same scores, with benches of 20.6, 30.7,
20.0 and 24.0 s; they ran one at a time from 06:22 to 06:59 UTC, beside the
whole-chip run of the PDK's decks until 06:49.

Cases
-----

``make -k check-cases`` at 140 and 160 MHz ran on the build after the
release runs (254 and 209 s). At each grade 46 cases failed as they should,
the two new ones among them:

.. code-block:: text

   FAIL tm2 spacing: 2 pairs closer than 5.0 um
   case tm2_spacing: failed as it should
   FAIL front-end slits
   case frontend_slits: failed as it should

Two did not run at either grade: ``case-clock-report`` and
``case-clock-report-column`` read the sign-off runs of the top without the
ECO, which this build does not make (``FAIL clock report:
/work/rel_clone/build/signoff/viburnum/report.json is missing``). Run in the
ECO's folder, on the ECO'd top and its runs, both failed as they should at
both grades.

CI
--

``.ci/run`` on a clean clone of fbf30cc with an empty ``HOME`` and only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set gave ``ci: 22
passed, 0 failed`` in 617 s. The new step ``kit_drc_cases`` (the two cases
and ``check-frontend-slits``) passed in 108 s beside the others.

Not as planned
--------------

- The first ``make signoff`` in the work tree after the change kept the
  front-end stand-in made before the rule gained ``--slits``: make does not
  remake a target whose recipe alone changed. It was stopped at the top's
  fill, the stand-in was removed by hand and the make started again; that
  run's matrix of double columns gave 0 markers under the PDK's decks, and
  it was stopped during ``double_column_160`` once ``viburnum_eco1`` had
  passed. The clean clone's build made the stand-in with its slits from
  the start.
- The ECO stage's result differs from release 1.3.2's though only the grid
  changed: its placement put back 5 start cells, not 3. The top's setup
  slack at sign-off fell from +0.198 ns to +0.134 ns, and ``clk_ro`` skew
  rose from 0.575 to 0.593 ns, 7 ps under the limit.
- ``check-chip-drc`` is not part of ``make signoff``; it ran beside the
  release runs.
- ``make check-cases`` first ran without ``-k`` and stopped at
  ``case-clock-report`` after 32 cases; both grades ran again with ``-k``
  (Cases).
- A first ``make handoff`` ran in the clone from 37dc604, since fetching the
  records commit into the clone had failed, and wrote a set that named
  release 1.3.2. It was made again from fbf30cc (Hand-off).
- Not run on this build: the power breakdown and the sign-off of the top
  without the ECO (``viburnum``, ``viburnum_160``), whose lines in
  ``runs/signoff.csv`` stay those of release 1.2.1.

Hand-off
--------

``make handoff THREADS=8`` ran in the build's clone from commit fbf30cc, the
records commit, with a clean tree, on the release build's databases and
checks, in 106 s, and started no stage of the flow: ``handoff manifest:
release 1.3.3, 44 files from commit fbf30cc4b2fe (clean)``. The set holds the
same kinds of files as release 1.3.2's, with the top's files and both GDS
files from the new layout and both grades' clock reports, which are
``doc/clock_report.rst`` and ``doc/clock_report_160.rst``. Its README names
release 1.3.3.
