Release 1.0
===========

Release 1.0 is the build of commit 5358340. A clean clone of the repository
was made in a fresh folder beside the project, so that the lock check could
find the specification's copy, and the following was run from an empty build
folder::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make handoff
    make check-cases
    make -j4 check-port-timing
    signoff run signoff/double_column.toml --release -j 8 --out build/signoff_release/double_column
    signoff run signoff/viburnum.toml --release -j 8 --out build/signoff_release/viburnum

``make signoff`` took 2,615 s (44 minutes) from RTL to the last check and
ended with exit status 0. It renewed the top's figures in
``runs/signoff.csv``; the double column's were unchanged.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - double column, whole run
     - SIGNOFF PASS, 30 checks passed (record written, not compared)
     - within the 44 minutes
   * - top, whole run
     - SIGNOFF PASS, 31 checks passed (record written, not compared)
     - within the 44 minutes
   * - project's checks (``make checks``)
     - all passed
     - within the 44 minutes
   * - checks on their bad cases (``make check-cases``)
     - every case failed as it should
     - 1.9 min
   * - ``make handoff``
     - 37 files, manifest written
     - 2.6 min
   * - double column, ``--release``
     - SIGNOFF PASS, 31 checks passed, record compared
     - 381 s
   * - top, ``--release``
     - SIGNOFF PASS, 32 checks passed, record compared
     - 1,446 s

Figures
-------

The release runs ended on::

    SIGNOFF PASS double_column: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS viburnum: 32 passed; not applicable: frozen, faults

Lines from the two whole runs::

    figures: ... setup_slack_ns=0.29703 hold_slack_ns=0.062204 ... power_mw=5.4851
    SIGNOFF PASS double_column: 30 passed; not applicable: frozen, levels, faults, record
    figures: ... setup_slack_ns=0.75406 hold_slack_ns=0.038797 ... power_mw=92.904
    SIGNOFF PASS viburnum: 31 passed; not applicable: frozen, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Double column
     - Top
   * - setup slack (sign-off, worst corner)
     - +0.297 ns
     - +0.754 ns
   * - hold slack (sign-off, worst corner)
     - +0.062 ns
     - +0.039 ns
   * - cell area
     - 71,493 um2
     - 150,339 um2
   * - wire length
     - 158,598 um
     - 804,705 um
   * - power, workload run, typical corner
     - 5.485 mW
     - 92.90 mW (53.0 mW without the pads)
   * - DRC, LVS
     - clean
     - clean, extra rules included (9,788 placed cells)

The project's checks on the same databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - flat timing, func
     - setup +0.754 ns at slow, hold +0.015 ns at fast
   * - flat timing, shift
     - setup +4.275 ns at slow, hold +0.015 ns at fast
   * - clock skew at slow
     - 0.441 ns core, 0.481 ns readout, 0.016 ns SPI
   * - insertion from the pad at slow
     - 1.959 ns core, 2.007 ns readout
   * - hold buffers
     - 3.70% of the top's cell area, 0.05% of the double column's
   * - flat utilization
     - 57.0%
   * - IR drop, both levels added
     - 0.46% VDD, 0.48% VSS, 1.89% VDDA, 1.94% VSSA
   * - pad current
     - 4.85 mA a core supply pad, 13.2 mA at most, against 140 mA
   * - lanes at the board (lane check, ECO database)
     - margins of 1.064 / 1.271 ns over the 4.5 ns setup / 1.0 ns hold at
       slow, 0.748 / 2.332 ns at fast
   * - scan shift, four-state reset, plain SDC, bump map, bump keep-out
     - pass

The clock report of this build is committed as ``doc/clock_report.rst``.

Port timing
-----------

``make check-port-timing`` failed as recorded in
``runs/viburnum_11_scan_arcs.rst``: worst gaps of 43.1 ps at fast and
113.4 ps at slow against its 10 ps, on the same pins and with the same
figures as on the working build. It is not part of ``make checks`` and is
listed as open in the README.

Hand-off
--------

``make handoff`` wrote 37 files (179 MB) into ``build/handoff/``, with a
manifest that gives each file's source, size, SHA-256 and commit, and checks
each source against the hashes in the sign-off's ``report.json``. The
manifest names commit 5358340 with one modified path, ``runs/signoff.csv``,
which the recording run had just renewed.

The SPEF of each level is the sign-off's single extraction. The sign-off
scales its capacitance by 1.12 at slow and 0.88 at fast. The double column's
routed database was also extracted with the kit's OpenRCX rules of the three
corners (``libs.tech/librelane/openrcx``). They gave 54.8, 62.4 and 69.6 pF in
total over its 3,669 nets, against 24.5 pF from the platform's rules, so they
were left out, and the hand-off's README says how the corners are obtained.

Rebuild during the checks
-------------------------

``make check-cases`` ran with the default ``THREADS=4``, while the stamps of
the double column's stages hold the thread count of the build (8), so it
redid the double column's flow and the top up to placement before its floorplan
cases. Every file that the sign-off runs had hashed came out byte-identical
(``final.def``, ``final.gds``, the double column's views and both synthesized
netlists), and the top's ECO database and GDS were not touched. The flow's
results do not depend on the thread count.

Not run
-------

- The CI steps ran separately, with ``.ci/run`` on a clean clone of commit
  00a3852 and an empty home folder: 7 of 7 steps passed in 1,020 s.
- The ``--release`` runs repeat the whole runs on the same databases. They do
  not rebuild anything.
