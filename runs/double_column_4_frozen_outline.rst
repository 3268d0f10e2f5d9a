Double column: whole sign-off run at RTL freeze
===============================================

The partition's whole sign-off was run again on the database and GDS that the
top reads, with the configuration of commit 02d3044, which adds the frozen
die area as a goal (2026-12-20 19:46 to 19:53, 8 jobs). It ended on SIGNOFF
PASS with every figure within 2% of ``runs/signoff.csv``.

The run before it had passed at commit 2833844, but the partition's GDS had
been streamed again since, so the top's LVS could not take the partition as
checked. This run is the one that the top's ``levels`` and ``lvs`` checks
find.

Verdicts that differ from the earlier pass::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS double_column: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die area
     - 142,249 um2 (168 x 846.72 um), at the goal
   * - setup slack, slow corner
     - 0.297 ns
   * - hold slack, fast corner
     - 0.062 ns
   * - cell area
     - 71,493 um2
   * - power (workload run, typical corner)
     - 5.49 mW
   * - run time
     - 7.5 minutes, 437 s of it in the mutant check

The notes of the earlier pass stand. The front end is a black box, density
is checked only at the top, and one control mutant survives (the first stage
of a pixel's discriminator synchronizer has no reset, which no run can see).
