Chip top: first whole sign-off runs, DRC fixes and SIGNOFF PASS
===============================================================

The top's whole sign-off was run for the first time at commit 02d3044, on the
ECO database and GDS of the previous rerun, right after the double column's
pass at the frozen outline (2026-12-20 19:58 to 20:33, 8 jobs). Every check
but DRC passed. LVS and the figure record failed only on their stale pending
rows. The kit's deck, extra rules included, took 25 minutes and found four
faults in the project's layout.

Causes and fixes
----------------

- NW.b1, 478 markers along the SRAMs' long sides. The SRAM's n-well reaches
  0.225 um past its pin edge, and the rows stopped 1.87 um from the SRAM, so
  a cell's n-well stood 1.645 um from it against 1.8 um. Rows now keep 3 um
  from a macro's sides (2 um above and below).
- M4Fil.c, 7 markers at x = 590.4 um, the left edge of the first double
  column. The Metal4 top-up over the matrix read only the shapes over the
  matrix, so a 1 um square came 0.38 um from a top-level wire just outside
  it. The script now reads Metal4 within 2 um around the matrix.
- Pad.fR, 1,128 markers on Metal2 to TopMetal2. The I/O pad's metal runs
  only 3 um in from its outer edge before a gap, and the deck wants 7 um of
  full-width metal beyond the bond pad's opening. Each bond pad now stands
  7 um further out, on a 70 x 7 um strip of each metal from Metal2 to
  TopMetal2. Its opening keeps 28.7 um from the seal ring.
- Pad.kR, 9,216 markers: the bond pad's 144 TopVia2 cuts lay under its
  opening, 64 pads over. The GDS merge leaves them out. TopMetal2 joins the
  metals below in the I/O pad's own pin.

The flow ran again from the floorplan to the ECO stage in 1.5 minutes and to
the filled GDS in 9 minutes. The double column's GDS was left as it was
(same checksum), so its pass still holds for the top's ``levels`` and ``lvs``.

Whole run after the fixes
-------------------------

At commit 846e615 with the pending list emptied (2026-12-20 20:53 to 21:19,
8 jobs, ``--record``)::

    PASS  slack        42 of 42 items passed, 50 s
    PASS  bench        17 of 17 items passed, 300 s
    PASS  coverage     3 of 3 items passed, 462 s
    PASS  gatesim      24 of 24 items passed, 477 s
    PASS  power        5 of 5 items passed, 571 s
    PASS  ir           4 of 4 items passed, 675 s
    PASS  mutants      2 of 2 items passed, 1226 s
    PASS  lvs          23 of 23 items passed, 1245 s
    PASS  drc          3 of 3 items passed, 1558 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS viburnum: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run (02d3044)
     - After the fixes (846e615)
   * - DRC markers counted
     - 10,553 in 9 rules
     - 0
   * - setup slack, worst corner (ns)
     - 0.826
     - 0.713
   * - hold slack, fast (ns)
     - 0.117
     - 0.119
   * - top cell area (um2)
     - 150,790
     - 149,946
   * - wire length (um)
     - 806,730
     - 821,469
   * - power, workload run, typical (mW)
     - 92.89
     - 92.78
   * - IR drop, worst rail
     - not recorded
     - 1.94% on ``VSSA`` (limit 2%)

The setup slack fell by 0.11 ns with the new placement. The worst path now
runs in ``clk_ro`` from the drain's ``current`` register to an SRAM's
``B_MEN`` pin, at the slow corner. The project's checks ran
on the same databases and all passed: flat timing +0.826 ns setup and
+0.073 ns hold, skew 0.439 and 0.475 ns, hold buffers 3.62%, IR sum 1.94% on
``VSSA``, pad current 13.2 mA at most against 140 mA.

Not checked, or noted by the run
--------------------------------

- The double column, the SRAMs and the kit's pads are black boxes in the
  top's DRC and LVS. The double column passed its own.
- The top has 9,683 cells, so the extra rules ran even though the
  configuration leaves them out above 10,000.
- Power comes from a run without cell delays, and the front ends' power and
  current are their abstract's.
- The flow's 1.5 minutes were measured with the top's build folder already
  laid out.

Clean rebuild
-------------

``make signoff`` on a fresh clone of commit b762218 with an empty build
directory (2026-12-20 21:25 to 22:24, 4 threads) rebuilt both levels from the
RTL, ran both sign-off runs and the project's checks. Both runs ended on
SIGNOFF PASS and every check passed. The record check found all 19 figures
of the double column and 21 items of the top equal to ``runs/signoff.csv``,
so the build repeats. The clone stood outside the project's folder, where the
specification's lock copies are not found, so ``lock`` was not applicable
there. It passes in the project's folder.
