Release 1.1
===========

Release 1.1 is the build of commit e8edb35. It adds a clock gate to the hit,
TOA and TOT flops of every pixel (Clock gates on the pixel's counters), which
takes the core's power without the pads from 52.96 mW to 28.71 mW on the
workload run, within the goal of 40 mW. The chip testbench, its twelve runs
and the workload are those of release 1.0, and the outline is unchanged.

A clean clone of the repository was made in a fresh folder beside the project,
so that the lock check could find the specification's copy, and the following
was run from an empty build folder with 8 threads::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make check-cases THREADS=8
    make -j4 check-port-timing THREADS=8
    make port-timing-summary THREADS=8
    make power-breakdown THREADS=8
    signoff run signoff/double_column.toml --release -j 8 --out build/signoff_release/double_column
    signoff run signoff/viburnum.toml --release -j 8 --out build/signoff_release/viburnum
    make handoff THREADS=8

``make signoff`` took 2,538 s (42 minutes) from RTL to the last check and
ended with exit status 0. It renewed both levels' figures in
``runs/signoff.csv``, which is committed from that build. Its databases are
the same, DEF for DEF, as those of the working build of commit 9eb730a (Clock
gates on the pixel's counters), and every figure below equals that build's.

The first ``make check-cases`` stopped on the double column's bad floorplan
case, whose chain cut named the pixel's hit flop by its cell name of release
1.0; the hit flop lost its enable mux with the clock gate. The case now cuts
the chain at ``disc_last`` (commit 248fa92), and ``make check-cases`` was run
again with that case: every check failed on its case.

Verdicts
--------

The whole runs ended on::

    SIGNOFF PASS double_column: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS viburnum: 31 passed; not applicable: frozen, faults, record

and the release runs on::

    SIGNOFF PASS double_column: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS viburnum: 32 passed; not applicable: frozen, faults

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - double column, whole run
     - SIGNOFF PASS, 30 checks passed (record written, not compared)
     - within the 42 minutes
   * - top, whole run
     - SIGNOFF PASS, 31 checks passed (record written, not compared)
     - within the 42 minutes
   * - project's checks (``make checks``)
     - all passed
     - within the 42 minutes
   * - checks on their bad cases (``make check-cases``)
     - every case failed as it should, with the corrected floorplan case
     - 2.4 min
   * - port timing (``make check-port-timing``)
     - fails, listed as open (Port timing, below)
     - 1.5 min
   * - double column, ``--release``
     - SIGNOFF PASS, 31 checks passed, record compared
     - 496 s
   * - top, ``--release``
     - SIGNOFF PASS, 32 checks passed, record compared
     - 1,613 s

Every target, before and after
------------------------------

Release 1.0 is the build of commit 5358340 (Release 1.0). Both columns come
from the whole sign-off runs and the project's checks of each release build.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0
     - Release 1.1
   * - core clock, setup at slow with 5% OCV
     - slack >= 0 at 7.142 ns
     - +0.297 ns double column, +0.754 ns top
     - +0.408 ns double column, +0.916 ns top
   * - hold at fast
     - slack >= 0
     - +0.062 ns double column, +0.039 ns top
     - +0.043 ns double column, +0.062 ns top
   * - flat timing, func
     - slack >= 0
     - setup +0.754 ns, hold +0.015 ns
     - setup +1.078 ns, hold +0.032 ns
   * - flat timing, shift
     - slack >= 0
     - setup +4.275 ns, hold +0.015 ns
     - setup +3.471 ns, hold +0.032 ns
   * - clock skew at slow
     - 0.6 ns per domain
     - 0.441 ns core, 0.481 ns readout, 0.016 ns SPI
     - 0.429 ns core, 0.467 ns readout, 0.013 ns SPI; 0.112 ns over the
       double column's registers
   * - insertion from the pad at slow
     - 3.5 ns
     - 1.959 ns core, 2.007 ns readout
     - 1.948 ns core, 1.960 ns readout
   * - hold buffers
     - under 8% of cell area
     - 3.70% top, 0.05% double column
     - 3.68% top, 0.01% double column
   * - lanes at the board, margins over 4.5 ns setup and 1.0 ns hold
     - margins >= 0
     - 1.064 / 1.271 ns at slow, 0.748 / 2.332 ns at fast
     - 1.443 / 1.197 ns at slow, 0.909 / 2.303 ns at fast
   * - flat utilization
     - 56 +- 2%
     - 57.0%
     - 57.4%
   * - outline
     - frozen, square die
     - 2,525 x 2,525 um
     - 2,525 x 2,525 um
   * - readout rate, dead time, fill time
     - 2.5 cycles a word, 38, 37
     - 2.5, 38, 37
     - 2.5, 38, 37
   * - cells after synthesis
     - about 31,000
     - 31,008 (8 x 3,195 + 5,448)
     - 31,815 (8 x 3,297 + 5,439)
   * - core power without the pads, workload, typical
     - 40 mW (goal)
     - 52.96 mW
     - 28.71 mW
   * - chip power with the pads
     - \-
     - 92.90 mW
     - 68.65 mW
   * - double column power
     - 3.8 mW (goal, its share)
     - 5.485 mW
     - 2.429 mW
   * - static IR drop, both levels added
     - 3% per rail
     - 0.46% VDD, 0.48% VSS, 1.89% VDDA, 1.94% VSSA
     - 0.21% VDD, 0.24% VSS, 0.84% VDDA, 0.86% VSSA
   * - supply pad current
     - each pad's DC limit
     - 4.85 mA a core pad, 13.2 mA at most
     - 2.63 mA a core pad, 13.2 mA at most
   * - DRC and LVS
     - clean
     - clean, extra rules at the top
     - clean, extra rules at the top
   * - coverage, lines and branches
     - 90%
     - 100% and 100% in the double column
     - 100% and 100% in the double column
   * - mutants, double column, chip testbench alone
     - 26 of 30, 14 of 20
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - sign-off
     - SIGNOFF PASS at every level
     - PASS, PASS, both release runs pass
     - PASS, PASS, both release runs pass

Power by group
--------------

From ``make power-breakdown`` on each release build's sign-off reports, in mW
at the typical corner on the workload run:

.. list-table::
   :header-rows: 1

   * - Group
     - Double column, 1.0
     - Double column, 1.1
     - Top's own cells, 1.0
     - Top's own cells, 1.1
   * - flops
     - 3.169
     - 0.816
     - 5.077
     - 5.081
   * - clock network, clock gates included
     - 1.327
     - 0.623
     - 3.349
     - 3.557
   * - logic
     - 0.029
     - 0.030
     - 0.408
     - 0.390
   * - SRAMs
     - \-
     - \-
     - 0.247
     - 0.248
   * - front ends
     - 0.960
     - 0.960
     - \-
     - \-
   * - pads
     - \-
     - \-
     - 39.942
     - 39.945
   * - total
     - 5.485
     - 2.429
     - 49.023
     - 49.220

The chip's figure is the top's own cells and eight times the double column:
92.90 mW in 1.0 and 68.65 mW in 1.1.

Mutants
-------

A release run counts only the chip testbench. In the double column's release
run it caught 29 of 30 mutants over all modules and 19 of 20 in control
logic, above the bars of 26 and 14. Two survived:

- 27, ``~disc_sync`` inverted in a pixel's ``tot_release``. The pixel's
  assertions stop it, but mutants run without them, and the chip testbench,
  which is locked, never lets a pulse outlast the TOA range and pulse again
  in the frame. The directed testbench of the double column, which its
  configuration lists as an extra bench, catches it in the whole run: 30 of
  30 there (Testbench notes, Directed testbench of the double column).
- 92, the first stage of a pixel's discriminator synchronizer without its
  reset, equivalent at the chip's pins as in release 1.0 (Testbench notes,
  Mutants).

The top's release run caught 29 of 30 and 19 of 20 with the chip testbench
alone. Its two survivors are the same fault as 27, in the pixels of
``g_dc[6]``: ``~disc_sync`` stuck at 0 in ``tot_release`` (31), and
``tot_release`` stuck at 0 in ``gate_enable`` (94). A directed testbench of
the chip was written for them after the release build (commits d5f270f and
63dd531) and listed as the top's extra bench. ``signoff run
signoff/viburnum.toml --only bench,coverage,mutants`` with it caught 30 of 30
and 20 of 20, 31 and 94 among them, with lines and branches at 100%; the
release runs above do not count it, as no release run counts an extra
bench.

Port timing
-----------

``make check-port-timing`` fails, as in release 1.0, and is listed as open in
the README. The view is optimistic by up to 64.8 ps at slow and 21.8 ps at
fast (hold on ``shutter_sync``) and pessimistic by up to 131.1 ps and
58.4 ps (setup on ``all_done``). The integration notes give the largest
optimism of each pin and the margins to add when timing with the view: 5 ps
of setup at both corners, and 65 ps of hold at slow and 25 ps at fast.

Hand-off
--------

``make handoff`` wrote 37 files (179 MB) into ``build/handoff/`` in 128 s,
with a manifest that gives each file's source, size, SHA-256 and commit. The
manifest names commit e8edb35 with two modified paths: ``runs/signoff.csv``,
which the recording run had just renewed, and the corrected floorplan case,
which no hand-off file comes from. The SPEF of each level is the sign-off's
single extraction with the platform's rules, which the record Extraction
rules against the interconnect stack shows to agree with the PDK's stack.

CI
--

``.ci/run`` on a clean clone of commit 3d49e4a, with an empty ``HOME``, passed
all eight steps in 1,277 s (``ci: 8 passed, 0 failed``). The two steps of the
sign-off command's function checks took 412 s (double column) and 813 s (top),
most of it in the mutant runs, which now take the directed benches too.

Not run
-------

The lane check and the flat timing ran only as part of ``make signoff``'s
project checks. No field solver was run on the extraction rules, and the
gates' power with a glitching enable was not estimated.
