Double column: whole sign-off run passes
========================================

The whole sign-off run of the partition, with every check and the figures
recorded in ``runs/signoff.csv``, ended on SIGNOFF PASS at commit 2833844
(testbench with twelve runs, configuration clock gate open in reset). The
partition is tested in place by the chip testbench, so bench, coverage,
mutants, gate-level simulation and power use the chip's runs with all eight
double columns.

The first whole run, at commit 3e99ce7, failed only the figure record, since
no figures had been recorded yet.

Verdicts of the run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 1 s
    PASS  placement    3 of 3 items passed, 4 s
    PASS  structure    6 of 6 items passed, 4 s
    PASS  antenna      1 of 1 items passed, 10 s
    PASS  equiv        6 of 6 items passed, 11 s
    PASS  crossings    3 of 3 items passed, 23 s
    PASS  design       14 of 14 items passed, 23 s
    PASS  lvs          10 of 10 items passed, 64 s
    PASS  routing      6 of 6 items passed, 81 s
    PASS  parasitics   3 of 3 items passed, 88 s
    PASS  corners      18 of 18 items passed, 88 s
    PASS  electrical   19 of 19 items passed, 88 s
    PASS  slack        42 of 42 items passed, 88 s
    PASS  grid         11 of 11 items passed, 150 s
    PASS  rtl          6 of 6 items passed, 157 s
    PASS  macros       7 of 7 items passed, 157 s
    PASS  exceptions   3 of 3 items passed, 213 s
    PASS  clocks       10 of 10 items passed, 213 s
    PASS  constrained  19 of 19 items passed, 213 s
    PASS  sdc          20 of 20 items passed, 213 s
    PASS  drc          3 of 3 items passed, 403 s
    PASS  bench        15 of 15 items passed, 495 s
    PASS  coverage     3 of 3 items passed, 502 s
    PASS  gatesim      24 of 24 items passed, 636 s
    PASS  power        3 of 3 items passed, 640 s
    PASS  ir           4 of 4 items passed, 656 s
    PASS  mutants      2 of 2 items passed, 739 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS double_column: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, recor

Main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - 0.297 ns
   * - hold slack, fast corner
     - 0.062 ns
   * - clock skew / latency, slow
     - 0.032 / 0.796 ns
   * - cells after synthesis
     - 3,195
   * - cell area
     - 71,493 um2
   * - power (workload run, typical corner)
     - 5.49 mW
   * - mutants caught
     - 30 of 30, and 19 of 20 in control logic

Notes that the run printed and that stay open:

- The front end is a black box with no transistors drawn, so DRC and LVS do
  not look inside it, and its power is only what its Liberty states.
- Density was not checked at this level. The chip is filled and checked for
  density at the top.
- The one surviving mutant takes the reset off the first stage of a pixel's
  discriminator synchronizer, which no input can show (``tb/README.rst``).
