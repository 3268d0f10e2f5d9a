Release 1.2
===========

Release 1.2 is the build of commit 4565028. The same layout is signed off at
two core clock grades: 140 MHz, the specification's main target, and a faster
grade of 160 MHz (6.25 ns, 0.188 ns of setup uncertainty). Both levels are
built from synthesis to the ECO stage with the 160 MHz constraints, and each
grade's configurations sign off the same databases with that grade's SDCs
(Specification, Core clock grades). The RTL, the chip testbench, its twelve
runs and the outline are those of release 1.1.

A clean clone of the repository was made in a fresh folder beside the project,
so that the lock check could find the specification's copy, and the following
was run from an empty build folder with 8 threads::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make check-cases THREADS=8
    make power-breakdown power-breakdown-160 THREADS=8
    signoff run signoff/CONFIGURATION.toml --release -j 8 --out build/signoff_release/CONFIGURATION
    git commit runs/signoff.csv
    make handoff THREADS=8

``make signoff`` ran the four whole sign-off runs one at a time, then the
project's checks at 140 MHz and at 160 MHz, in 5,442 s (91 minutes). It ended
with exit status 2, because the port timing comparison fails at both grades
as listed in ``signoff/pending`` (Port timing, below). Every other project
check passed. The recording runs renewed ``runs/signoff.csv``, which was
committed in the release clone (e8b155b) before the hand-off was built.
The databases are the same, DEF for DEF, as those of the candidate build of
commit 12e53a3 (The locked testbench at 160 MHz).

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
     - SIGNOFF PASS, 31 checks passed, record compared, 445 s
     - +0.381 / +0.078
   * - ``viburnum`` (140 MHz)
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 32 checks passed, record compared, 1,286 s
     - +0.708 / +0.073
   * - ``double_column_160``
     - SIGNOFF OPEN, 29 checks passed, gatesim open
     - SIGNOFF FAIL, 30 passed; gatesim failed, 510 s
     - +0.230 / +0.078
   * - ``viburnum_160``
     - SIGNOFF OPEN, 28 checks passed, gatesim, mutants and levels open
     - SIGNOFF FAIL, 29 passed; mutants, gatesim and levels failed, 1,524 s
     - +0.708 / +0.073

The top's worst setup path at both grades is a lane output against
``lane_clk`` at the fast corner (``lane_byte[6]`` to ``lane_data[6]``),
which the core clock does not reach. Its worst path on ``clk_core`` is
+1.598 ns at 140 MHz and +0.733 ns at 160 MHz (core reset synchronizer to the
double columns' ``rst_n``, slow). The double column's worst path is ``rst_n``
to a pixel's clock gate enable at slow at both grades.

A release run allows nothing open, so the 160 MHz release runs fail on the
items that the whole runs leave open. These are two items of the locked
testbench, listed in ``signoff/pending`` and recorded in The locked testbench
at 160 MHz: the
gate-level run ``hold_edge`` from seed 2, whose retry opens its frame inside
the buffer hold, and the top's mutant check, whose run without a mutant shows
one idle slot where the workload's throughput window opens. The top's level
check is open because the double column's 160 MHz run is. Timing, the
layout, power, IR drop, DRC and LVS pass at 160 MHz.

Every target at 1.1 and at both grades
--------------------------------------

Release 1.1 is the build of commit e8edb35. Each column comes from the whole
sign-off runs and the project's checks of that release build.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.1 (140 MHz)
     - Release 1.2, 140 MHz
     - Release 1.2, 160 MHz
   * - core clock, setup at slow with 5% OCV
     - slack >= 0
     - +0.408 ns double column, +0.916 ns top
     - +0.381 ns double column, +0.708 ns top
     - +0.230 ns double column, +0.708 ns top
   * - hold at fast
     - slack >= 0
     - +0.043 ns double column, +0.062 ns top
     - +0.078 ns double column, +0.073 ns top
     - +0.078 ns double column, +0.073 ns top
   * - flat timing, func
     - slack >= 0
     - setup +1.078 ns, hold +0.032 ns
     - setup +0.998 ns, hold +0.072 ns
     - setup +0.599 ns, hold +0.072 ns
   * - flat timing, shift
     - slack >= 0
     - setup +3.471 ns, hold +0.032 ns
     - setup +4.004 ns, hold +0.072 ns
     - setup +4.004 ns, hold +0.072 ns
   * - clock skew at slow
     - 0.6 ns per domain
     - 0.429 ns core, 0.467 ns readout, 0.013 ns SPI; 0.112 ns over the
       double column's registers
     - 0.467 ns core, 0.519 ns readout, 0.012 ns SPI; 0.109 ns over the
       double column's registers
     - same layout and trees as at 140 MHz
   * - insertion from the pad at slow
     - 3.5 ns
     - 1.948 ns core, 1.960 ns readout
     - 1.956 ns core, 2.009 ns readout
     - same
   * - hold buffers
     - under 8% of cell area
     - 3.68% top, 0.01% double column
     - 3.79% top, 0.06% double column
     - same
   * - lanes at the board, margins over 4.5 ns setup and 1.0 ns hold
     - margins >= 0
     - 1.443 / 1.197 ns at slow, 0.909 / 2.303 ns at fast
     - 0.991 / 1.703 ns at slow, 0.704 / 2.522 ns at fast
     - same
   * - flat utilization
     - 56 +- 2%
     - 57.4%
     - 57.5%
     - same
   * - outline
     - frozen, square die
     - 2,525 x 2,525 um
     - 2,525 x 2,525 um
     - same
   * - readout rate, dead time, fill time
     - 2.5 cycles a word, 38, 37
     - 2.5, 38, 37
     - 2.5, 38, 37
     - 2.5, 38, 37 (237.5 ns and 231.3 ns)
   * - cells after synthesis
     - about 31,000
     - 31,815 (8 x 3,297 + 5,439)
     - 31,784 (8 x 3,292 + 5,448)
     - same
   * - core power without the pads, workload, typical
     - 40 mW (goal)
     - 28.71 mW
     - 28.42 mW
     - 30.63 mW
   * - chip power with the pads
     - \-
     - 68.65 mW
     - 68.37 mW
     - 70.58 mW
   * - double column power
     - 3.8 mW (goal, its share)
     - 2.429 mW
     - 2.421 mW
     - 2.606 mW
   * - static IR drop, both levels added
     - 3% per rail
     - 0.21% VDD, 0.24% VSS, 0.84% VDDA, 0.86% VSSA
     - 0.21% VDD, 0.23% VSS, 0.84% VDDA, 0.86% VSSA
     - 0.22% VDD, 0.25% VSS, 0.90% VDDA, 0.92% VSSA
   * - supply pad current
     - each pad's DC limit
     - 2.63 mA a core pad, 13.2 mA at most
     - 2.61 mA a core pad, 13.2 mA at most
     - 2.81 mA a core pad, 13.2 mA at most
   * - DRC and LVS
     - clean
     - clean, extra rules at the top
     - clean, extra rules at the top
     - clean, extra rules at the top
   * - coverage, lines and branches
     - 90%
     - 100% and 100% in the double column
     - 100% and 100% at both levels
     - 100% and 100% at both levels
   * - mutants, whole runs with the extra benches
     - 85% of all, 70% of control
     - 30 of 30, 19 of 20 (double column); 30 of 30, 20 of 20 (top)
     - 30 of 30, 19 of 20 (double column); 30 of 30, 20 of 20 (top)
     - 30 of 30, 19 of 20 (double column); top not judged (pending)
   * - gate-level runs
     - every run from every start
     - pass
     - pass
     - all but ``hold_edge`` from seed 2 (pending)

The lanes and the top's worst setup moved because the top was rebuilt with
the 160 MHz constraints: the lane outputs lost 0.45 ns of setup margin at
slow and 0.21 ns at fast, and gained 0.51 ns and 0.22 ns of hold margin.
Every target is still met at 140 MHz.

Path classes
------------

``make timing-classes`` on the release databases, flat timing in ``func`` at
slow, worst setup slack of each class:

.. list-table::
   :header-rows: 1

   * - Class
     - 140 MHz (ns)
     - 160 MHz (ns)
   * - pixel to column register
     - +1.464
     - +0.599
   * - grant to pixel
     - +2.409
     - +1.544
   * - pixel gate enable at ``GATE``
     - +1.669
     - +0.804
   * - ``column_done`` / ``all_done`` loop
     - +1.957
     - +1.092
   * - core reset into the double columns' ``rst_n``
     - +1.620
     - +0.755
   * - end of column to SRAM port A
     - +3.473
     - +2.608
   * - configuration loader, from / into
     - +2.690 / +4.961
     - +1.825 / +4.096

No endpoint lies within 0.3 ns of failing at either grade. The double
column's branches (Clock report) give setup at both clocks on the same
netlist. Their least is the gate enable, +0.806 ns at 140 MHz and +0.298 ns
at 160 MHz, and the least hold across them at fast is +0.136 ns (pixel to
pixel through the scan pin).

Power by group
--------------

From ``make power-breakdown`` and ``make power-breakdown-160`` on the release
build's sign-off reports, in mW at the typical corner on the workload run at
each grade's period:

.. list-table::
   :header-rows: 1

   * - Group
     - Double column, 140 MHz
     - Double column, 160 MHz
     - Top's own cells, 140 MHz
     - Top's own cells, 160 MHz
   * - flops
     - 0.816
     - 0.918
     - 5.072
     - 5.518
   * - clock network, clock gates included
     - 0.612
     - 0.696
     - 3.327
     - 3.613
   * - logic
     - 0.033
     - 0.033
     - 0.405
     - 0.406
   * - SRAMs
     - \-
     - \-
     - 0.248
     - 0.241
   * - front ends
     - 0.960
     - 0.960
     - \-
     - \-
   * - pads
     - \-
     - \-
     - 39.945
     - 39.951
   * - total
     - 2.421
     - 2.606
     - 48.998
     - 49.729

The chip is the top's own cells and eight double columns: 68.37 mW at
140 MHz and 70.58 mW at 160 MHz, of which 28.42 mW and 30.63 mW without the
pads. The goal of 40 mW holds at both grades. The front ends' 0.96 mW a
double column is a fixed estimate, and the pads do not follow the core clock.

Port timing
-----------

The stitched SPEF of flat timing now keeps the couplings at the cells' pins
of the double columns' port nets (Port timing: hold optimism of the view on
shutter_sync), which removed the view's apparent hold optimism on
``shutter_sync``. On the release databases the comparison gives the same
figures at both grades, as the period moves view and flat alike:

- largest optimism 6.8 ps at slow (hold on ``config_out``, setup on
  ``tot_enable``) and 5.6 ps at fast, none over the 10 ps allowed,
- margins to add when timing with the view: 10 ps of setup and hold at both
  corners,
- largest pessimism 70.1 ps at slow and 27.4 ps at fast, in hold on
  ``all_done``, two pin checks over 10 ps at each corner.

``make check-port-timing`` therefore fails on the pessimism, now at both
grades, and stays listed in ``signoff/pending``.

Checks on their bad cases
-------------------------

``make check-cases`` on the release build ended with exit status 0: every
project check failed on its bad case and named the fault, the new cases of
the grade SDCs and design descriptions, of the pad current at the grade and
of the stitched SPEF's couplings among them.

Hand-off
--------

The hand-off was built from a committed state, as the review of release 1.1
asked. The record of the release build was committed in the release clone
(e8b155b), and a first ``make handoff`` there named that commit with a clean
work tree. Its README called the whole design unsigned, since the 160 MHz runs
are open, so the manifest script now groups the verdicts by each run's core
clock period. That change was committed on top (20faea3), and ``make handoff``
was run again from that commit: 43 files (180 MB) in 4 minutes, with the
manifest naming 20faea3 and a clean work tree. Its README gives::

    At the 140 MHz grade, every level passed the sign-off:
      double_column      PASS (sign-off version 1.6d)
      viburnum           PASS (sign-off version 1.6d)

    At the 160 MHz grade, the design is not signed off, since not every level passed:
      double_column_160  OPEN (sign-off version 1.6d)
      viburnum_160       OPEN (sign-off version 1.6d)

The set holds nine plain SDC files a level: ``func`` (140 MHz), ``func_160``
and ``shift`` at the three corners. Each was timed against its source SDC and
the sign-off's worst slacks of its own grade.

CI
--

``.ci/run`` on a clean clone of commit 6780ec8, with an empty ``HOME``,
passed all thirteen steps in 1,321 s while the release build ran beside it
(``ci: 13 passed, 0 failed``). The new steps are the grade configurations'
lock and design checks, their early runs on both placed levels, and the grade
SDC check. On a clean clone of the records (cc8d21e) on an idle machine the
same steps took 1,619 s, 924 s of it in the top's function step. The two
function steps now run beside the other steps, and a clean clone with that
change passed all thirteen steps in 1,118 s (function steps 612 s and
1,094 s side by side). The commits after the release build change records,
documents, the pending list's reasons, the hand-off README's wording and the
CI script's order.

Not run
-------

The 160 MHz grade's mutants of the top were not judged (pending). No RTL
change was needed for the grade, so no new equivalence proof beyond the
sign-off's own ran. The lane check and flat timing ran only as part of
``make signoff``'s project checks.
