Release 1.2.1
=============

Release 1.2.1 is the build of commit 2cb9f6b. It adopts the second revision
of the chip testbench, which the specification's lock now holds
(``tb/viburnum_tb.sv`` equal to the locked copy; Testbench notes, Second
revision; run record Testbench revision 2). The RTL, constraints, flow and
outline are those of release 1.2 (commit 4565028). The staging of the
revision is removed, ``make bench`` runs every chip testbench run at 7.142 ns
and at 6.25 ns in the project's simulator, and the three rows of
``signoff/pending`` that the revision fixes were taken out before the build,
so that its whole runs judge them. ``signoff/pending`` is empty.

Build
-----

A clean clone of the repository at 2cb9f6b was made in a fresh folder beside
the project, so that the lock check could find the specification's copy, and
the following was run from an empty build folder, one command after the
other::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    git commit runs/signoff.csv
    signoff run signoff/CONFIGURATION.toml --release -j 8 --out build/signoff_release/CONFIGURATION
    make check-cases THREADS=8
    make check-cases THREADS=8 GRADE=160
    make power-breakdown power-breakdown-160 THREADS=8
    make handoff THREADS=8

``make signoff`` ran the four whole sign-off runs one at a time, then the
project's checks at 140 MHz and at 160 MHz, from 16:55:23 to 18:41:44 UTC on
2026-12-21: 6,381 s (106 minutes), exit status 0. The renewed record was
committed in the release clone as 9f50e19, and every later step ran from that
commit with a clean work tree. The four release runs took 491 s, 1,500 s, 521
s and 1,520 s (18:41:46 to 19:48:58 UTC). CI's dry run (below) ran beside the
whole run of ``viburnum_160``, after its bench check.

A first build of the same commit was stopped and thrown away. Its four whole
runs passed with the figures below, but ``make check-cases`` was then started
with ``THREADS=4`` beside the first release run. The flow takes the thread
count among a stage's inputs, so the cases' targets ran the double column's
stages again and the top's up to placement, while the release run read the
double column. The databases came out the same, DEF for DEF and each input
that the whole runs had hashed, but the top's ECO database was then older
than its floorplan, which the clock report's case at 160 MHz refused, and
rebuilding the stages at 8 threads wrote the GDS files anew. The build was
therefore started again from a clean clone and an empty folder, with every
command at 8 threads and the cases after the release runs.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - ``--release`` run
     - Setup / hold (ns)
   * - ``double_column`` (140 MHz)
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed, record compared, 491 s
     - +0.381 / +0.078
   * - ``viburnum`` (140 MHz)
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 32 checks passed, record compared, 1,500 s
     - +0.708 / +0.073
   * - ``double_column_160``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed, record compared, 521 s
     - +0.230 / +0.078
   * - ``viburnum_160``
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 32 checks passed, record compared, 1,520 s
     - +0.708 / +0.073

Each whole run left ``frozen``, ``faults`` and ``record`` not applicable (the
configurations freeze nothing and list no fault, and a recording run writes
the record rather than comparing it), and the double column's runs
``levels`` too, since it holds no hardened block. A release run compares the
record, so it counts one check more. The slacks are those of release 1.2 to
the picosecond; the top's worst setup path is still the lane output
``lane_data[6]`` at fast.

At 160 MHz the items that release 1.2 left open now pass: the gate-level
check passes all twelve runs on the synthesized and on the final netlist at
both levels (24 of 24 items), ``hold_edge`` from the reseeded testbench among
them, the top's mutant check
passes its run without a mutant (2.500 readout cycles per word), and the
top's ``levels`` check passes with the double column's run.

Mutants
-------

The same draw at every configuration, caught of drawn (equivalent mutants
proved by the sign-off and left out):

.. list-table::
   :header-rows: 1

   * - Configuration
     - All, whole run
     - Control, whole run
     - All, release run
     - Control, release run
   * - ``double_column``
     - 30 of 30 (2 equivalent)
     - 19 of 20 (5 equivalent)
     - 30 of 30
     - 19 of 20
   * - ``viburnum``
     - 30 of 30 (1 equivalent, 2 set aside by rule and redrawn)
     - 20 of 20 (3 equivalent)
     - 30 of 30
     - 20 of 20
   * - ``double_column_160``
     - 30 of 30 (2 equivalent)
     - 19 of 20 (5 equivalent)
     - 30 of 30
     - 19 of 20
   * - ``viburnum_160``
     - 30 of 30 (1 equivalent, 2 set aside by rule and redrawn)
     - 20 of 20 (3 equivalent)
     - 30 of 30
     - 20 of 20

The whole runs report the same scores by the chip testbench alone, which is
what binds at a release. The bars are 85% of all and 70% of control, and the
release asked for at least 30 of 30 and 19 of 20 at the double column and 30
of 30 and 20 of 20 at the top at both grades. The double column's one control
survivor is mutant 92, the first stage of the discriminator synchronizer of
``g_sp[2].g_px[3]`` without its reset, which stays listed as equivalent at
the pins (Testbench notes, Equivalent mutant). Release 1.2's release runs
counted 29 of 30 and 19 of 20 at both levels at 140 MHz: the ``tot_release``
mutants survived the chip testbench then.

Bench run time
--------------

The sign-off asks that a bench's runs stay under 40 s together, since the
gate-level and mutant checks repeat them. The wall time of each of the twelve
chip testbench runs is the one that Verilator reports at the end of its log
in the bench check's folder; the sign-off runs eight of them side by side
beside its other checks, so each is slower than alone:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run, twelve runs together (longest)
     - Release run, twelve runs together (longest)
   * - ``double_column``
     - 31.9 s (9.3 s)
     - 31.7 s (9.8 s)
   * - ``viburnum``
     - 34.0 s (7.9 s)
     - 29.7 s (7.4 s)
   * - ``double_column_160``
     - 32.7 s (6.5 s)
     - 36.4 s (10.5 s)
   * - ``viburnum_160``
     - 35.2 s (10.7 s)
     - 31.7 s (6.2 s)

Every release run stayed under 40 s, the longest at 36.4 s, so no release run is listed as a miss. In the first build above, stopped before its release runs,
the whole run of ``double_column_160`` took 40.8 s together (longest
11.6 s), over the 40 s, while the other three took 35.1 s, 32.2 s and
33.5 s. The figure follows the machine's load; no run was cut.

Figures against release 1.2
---------------------------

Nothing that reads the layout changed. The flow wrote the same top database
as release 1.2's build (``build/viburnum/eco.def``, SHA-256 beginning
b81b571dd286e721 in the clock report of both this build and the first one
above), and the record of the whole runs, ``runs/signoff.csv``, repeats
release 1.2's line by line except six power lines:

.. list-table::
   :header-rows: 1

   * - Line
     - Release 1.2
     - Release 1.2.1
   * - ``double_column,power_mw``
     - 2.42124
     - 2.41791
   * - ``double_column_160,power_mw``
     - 2.60637
     - 2.60273
   * - ``viburnum,core_power_mw``
     - 28.4225
     - 28.3995
   * - ``viburnum,power_mw``
     - 68.368
     - 68.2925
   * - ``viburnum_160,core_power_mw``
     - 30.6293
     - 30.603
   * - ``viburnum_160,power_mw``
     - 70.5803
     - 70.4682

The other 68 of its 74 figure lines are equal: every slack, period, area,
cell count, wire length, exception count, timed endpoint count and bench
figure (2.5 readout cycles per word, 16 rows, fill 37 and dead time 38 at both
grades).

The cause is the power check's activity. It runs the testbench's
``workload`` run and reads the toggles of the whole run, and the revision
changed that run's first frames (two frames of 64 hits before the window).
The double column's run now ends at 59,862 ns against 58,069 ns and counts
144.74 nJ against 140.60 nJ. To show that nothing else moved, the power check
was run alone on the databases of the first build above (the same DEF, SPEF
and netlists) with release 1.2's ``tb/viburnum_tb.sv`` put back in a scratch
clone (``signoff run signoff/double_column.toml --only power -j 2``, and the
same for ``viburnum``, ``viburnum_160`` and ``double_column_160`` with
``--only power,ir``):

- The double column gives 2.42124 mW, release 1.2's figure to the last
  digit.
- The top's own cells give 48.998 mW at 140 MHz and 49.729 mW at 160 MHz,
  release 1.2's figures (Release 1.2, Power by group). In a run of the power
  check alone the top counts no power for its double columns; in the whole
  run it counts each at its own run's figure, so the chip's 68.2925 mW is
  48.949 mW of the top's own cells and 8 x 2.418 mW. With release 1.2's
  testbench at both levels the same sum gives 68.368 mW.
- The double column at 160 MHz gives 2.60637 mW, release 1.2's figure, and
  its own IR drops of 0.0345% on ``VDD`` and 0.0358% on ``VSS`` round to
  release 1.2's 0.035% and 0.036%.

The static IR drop follows the currents. The project's IR sum gives, in % of
the supply (140 / 160 MHz):

.. list-table::
   :header-rows: 1

   * - Rail
     - Release 1.2
     - Release 1.2.1
   * - ``VDD``
     - 0.205 / 0.223
     - 0.205 / 0.222
   * - ``VSS``
     - 0.230 / 0.250
     - 0.230 / 0.249
   * - ``VDDA``
     - 0.836 / 0.900
     - 0.835 / 0.898
   * - ``VSSA``
     - 0.857 / 0.922
     - 0.856 / 0.921

The analog rails carry the double columns' whole power, which fell by
0.14% at both grades. Release 1.2's top ``VDDA`` drop of 0.835% (140 MHz)
and 0.898% (160 MHz), as rounded, scaled by that gives 0.833% to 0.834% and
0.896% to 0.897%; this build gives 0.83342% and 0.89708%. The IR runs of the top alone above cannot repeat this, since they
count no double column current. The sum in mV of ``VSSA`` at 160 MHz reads
11.02 mV against the 11.12 mV of the integration notes of release 1.2: the
sign-off prints each drop in mV to three digits, and the top's 0.91958% of
1.2 V (11.035 mV) prints as 11 mV where 0.922% (11.06 mV) printed as 11.1 mV.

The supply pad current on a core pad is 2.60 mA at 140 MHz (2.61 mA in
release 1.2) and 2.81 mA at 160 MHz, from the same power.

The project's checks give the same figures as release 1.2 at both grades:
flat timing (``func`` setup +0.998 ns and +0.599 ns at 160 MHz, hold
+0.072 ns; ``shift`` +4.004 / +0.072 ns), the path classes, the clock report
(skew 0.467 ns core, 0.519 ns readout, 0.012 ns SPI; insertion 1.956 and
2.009 ns), the lanes (0.991 / 1.703 ns at slow, 0.704 / 2.522 ns at fast),
hold buffers (3.79% and 0.06%), flat utilization (57.5%), and the port timing
comparison (largest optimism 6.8 ps at slow and 5.6 ps at fast, pessimism
without the credit 8.6 ps and 7.5 ps, 0 of 560 pin checks over 10 ps in any
mode, corner or grade). The check lines of this build and of the first one
above differ only in the dates of their inputs.

Checks on their bad cases
-------------------------

``make check-cases THREADS=8`` and ``make check-cases THREADS=8 GRADE=160``
on the release build each ended with exit status 0: all 27 cases failed as
they should and named their fault, at each grade. Among them the two hold end
cases failed ``hold_edge`` at 7.142 ns and at 6.25 ns, and the TOT release
case failed ``counters`` on the long pulse frame, all three on the adopted
testbench. Neither command ran a flow stage again, and afterwards every input
that the whole runs had hashed was unchanged (186 of 186, by a comparison of
the files with the hashes in their reports, which had shown the six rewritten
GDS files of the first build). ``make power-breakdown power-breakdown-160``
gave the groups of the README (Release 1.2.1) and the same tables, line by
line, as in the first build.

Hand-off
--------

``make handoff THREADS=8`` ran in the release clone at 9f50e19, whose work
tree was clean, from 19:54:55 to 19:58:36 UTC: 43 files (180 MB) and a
manifest that names 9f50e19 with a clean tree (``handoff manifest: 43 files
from commit 9f50e19a46cb (clean)``). The manifest holds every source that a
whole run judged to the hash that the run recorded. Its README gives::

    At the 140 MHz grade, every level passed the sign-off:
      double_column      PASS (sign-off version 1.6d)
      viburnum           PASS (sign-off version 1.6d)

    At the 160 MHz grade, every level passed the sign-off:
      double_column_160  PASS (sign-off version 1.6d)
      viburnum_160       PASS (sign-off version 1.6d)

The set holds nine plain SDC files a level, ``func`` (140 MHz), ``func_160``
and ``shift`` at the three corners, and the plain SDC check agreed with the
sign-off's worst slacks within 1 ps (``22 clock checks and 24 ports agree
within 1 ps and with the sign-off's worst slacks``).

CI
--

``.ci/run`` on a clean clone of 2cb9f6b, with an empty ``HOME``, passed all
thirteen steps in 931 s (17:57:25 to 18:12:56 UTC), beside the whole run of
``viburnum_160`` (``ci: 13 passed, 0 failed``). Its gate checks ran ``make
bench`` (24 of 24), the two hold end cases at both periods and the TOT release
case, each failing as it should. The commits after 2cb9f6b change the record
and documents only.

Not run
-------

No RTL changed, so no equivalence proof beyond the sign-off's own ran. The
power check with release 1.2's testbench ran on the first build's databases,
not on this build's, which are the same DEF for DEF. The IR drop with
release 1.2's testbench was not repeated at the chip level, since a run of
the top's checks alone counts no double column current; its change is shown
by scaling above. The lane check and flat timing ran only as part of ``make
signoff``'s project checks.
