Release 1.3
===========

Release 1.3 adds the buffer mask (``BUFFER_MASK`` at 0x09, ``REVISION`` at
0x0A, Interface, section Buffer mask) as a functional ECO on the routed
top of release 1.2.1. ``rtl/``, ``tb/``, the flow's scripts and the 1.2.1
configurations are as they were, and ``make signoff-1.2.1`` still builds and
signs off release 1.2.1. The RTL change, the testbench cases and the
reference model's change are patches in ``eco/`` that make applies to a copy.
The double column is not touched: its database, views and sign-off serve both
releases.

Build
-----

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone of
commit fcd3555 with an empty build folder. It built both levels of release
1.2.1 from the RTL, whose DEFs and netlists came out identical to those of the
release 1.2.1 build, synthesized the patched RTL, made and proved the edit
list, ran the ECO stage on the routed 1.2.1 top, streamed its GDS, and ran the
whole sign-off of ``double_column``, ``viburnum_eco1``,
``double_column_160`` and ``viburnum_eco1_160``, then the project's checks
on the ECO'd chip at both grades and release 1.2.1's testbench on the patched
RTL and the ECO'd netlist. The 1.2.1 top's configurations were not run in
this build. It took 5,632 s (94 minutes) and ended with an error, because
``make checks-eco1`` failed on four checks' paths (Project checks); every
sign-off run and both testbench runs of release 1.2.1 ran to the end. The
record was committed as c5015e2 in the build's clone (1bbe62d on main, the
same change), and the four ``--release`` runs ran from it with a clean tree.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - Release run
   * - ``double_column``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, 432 s
   * - ``viburnum_eco1``
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 33 checks, 1,244 s
   * - ``double_column_160``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, 620 s
   * - ``viburnum_eco1_160``
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 33 checks, 1,151 s

The ECO
-------

``scripts/eco_patch.py`` compares the routed netlist of release 1.2.1 with
the synthesis of the patched RTL (5,680 cells, 1,230 registers, against
5,448 and 1,154 for release 1.2.1's synthesis). Of 8,823 endpoints, 256 read
a new register and 228 pins belong to the 76 new registers. The new logic
goes in at 21 old nets that it replaces, and the logic of 69 endpoints is
copied whole, reading 230 nets of the database. The edit list, 921 logic
cells and the 76 registers, was proved equal to the new netlist in
functional mode before the stage ran
(``build/eco1/viburnum/reports/patch.txt``). The stage added ten leaf clock buffers, one for every eight new
registers, and stitched the 16 new ``clk_core`` registers into chain 1 after
``read_data[2]`` and the 60 new ``clk_ro`` registers into chain 1 after the
readout reset synchronizer, so that no chain ends on a first stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off (``frozen``)
     - The stage's own count
     - Goal
   * - cells added
     - 1,664
     - 1,664 (997 of the patch and clock, the rest repair and hold buffers)
     - at most 2,000
   * - cells removed
     - 924
     - 924
     - at most 1,000
   * - cells resized
     - 0
     - \-
     - 0
   * - cells moved
     - 0
     - \-
     - 0
   * - nets rerouted
     - 3,972
     - 2,397 (the nets that the stage unrouted; the router also moved
       neighbours)
     - at most 5,000

The ``frozen`` check's lines, the same at both grades::

    PASS  frozen       11 of 11 items passed, 172 s
        note: placement: frozen.except allows 924 changes
        note: clock_tree: frozen.except allows 86 changes

Ports, pins, pin order, outline, placement, clock tree and the layers
TopMetal1, TopMetal2, TopVia1 and TopVia2 have 0 changes beyond the 924
removed cells and the 86 added registers and clock buffers that the
exceptions name. The goals were written after the trial runs of the stage
(`Chip top: the buffer mask ECO stage <viburnum_eco1_1_stage.rst>`__), from
the patch's size, and not before its first run.

.. image:: release_1_3_region.png
   :width: 600
   :alt: The ECO's region of the top, with the added cells alone

The picture (``make eco1-region``) shows the region that holds every added
cell, with the other standard cells left out: the end-of-column logic beside
the SRAMs and the drain and control logic at the left.

Timing through the new logic
----------------------------

The worst paths of the sign-off's reports that run through the new logic:

.. list-table::
   :header-rows: 1

   * - Grade
     - Clock
     - Slack (ns)
     - Path
   * - 140 and 160 MHz
     - ``clk_ro``
     - +0.277 (setup, slow)
     - ``u_drain.current[1]`` to the read enable of buffer 1's SRAM, through
       the drain's new buffer select
   * - 140 MHz
     - ``clk_core``
     - +1.168 (setup, slow)
     - buffer 1's read pointer synchronizer to its ``buffer_full``, through
       the masked write enable
   * - 160 MHz
     - ``clk_core``
     - +0.303 (setup, slow)
     - the same path
   * - both
     - ``clk_ro``
     - +0.266 (hold, fast)
     - the readout reset synchronizer to ``u_drain.first_buffer``

The top's worst setup slack is now the first row; release 1.2.1's was a lane
at +0.708 ns, which stays at +1.015 ns. Hold stays at +0.074 ns (``scan_in``
into a double column).

Figures against release 1.2.1
-----------------------------

``runs/signoff.csv`` keeps release 1.2.1's lines for ``viburnum`` and
``viburnum_160`` and gains those of the ECO configurations. The double
column's lines repeated exactly. Every line of the top that moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2.1
     - 1.3
     - Cause
   * - ``synth_cells``
     - 5,448
     - 5,628
     - the patched RTL's synthesis: 76 registers and the mask logic
   * - ``cell_area_um2``
     - 150,559
     - 162,610
     - the patch, its repair and hold buffers and the clock buffers, less the
       removed cells (+8%)
   * - ``wire_length_um``
     - 792,750
     - 970,613
     - the patch's nets: the copies of the masks reach all eight end of
       column units and the SRAMs' read side, and new cells sit where sites
       were free (+22%)
   * - ``timed_endpoints``
     - 6,744
     - 7,124
     - the new registers
   * - ``exceptions``, ``excepted_endpoints``
     - 40, 610
     - 42, 634
     - the new crossing's maximum delay and its hold exception on 8 bits
   * - ``setup_slack_ns``
     - +0.708
     - +0.277
     - the drain's buffer select, above
   * - ``hold_slack_ns``
     - +0.0733
     - +0.0736
     - 0.3 ps on the worst hold path (``scan_in[2]`` into a double column),
       not traced further
   * - ``power_mw``, ``core_power_mw`` at 140 MHz
     - 68.29, 28.40
     - 69.00, 29.10
     - the new logic and its wires on the workload run (+0.70 mW)
   * - ``power_mw``, ``core_power_mw`` at 160 MHz
     - 70.47, 30.60
     - 71.19, 31.33
     - the same (+0.72 mW)

Dead and fill time (38 and 37), the readout rate (2.5 cycles a word), the die
and core areas and the clock periods repeated.

Tests
-----

Release 1.2.1's testbench, unchanged, passed all twelve runs at both periods
on the patched RTL and on the ECO'd routed netlist (``make eco1-bench-released`` in the build: 24 of 24 on the RTL and 24 of 24 on the netlist). The
patched testbench passed every run in both whole runs and in the release
runs, and on the synthesized and routed netlists from four start states
(``gatesim``). Its twelve runs took 32.6 s at 140 MHz and 28.5 s at 160 MHz
in the whole runs (sum of the runs' Verilator wall times), and 32.0 s and
40.6 s in the release runs, against the 40 s that the sign-off asks for. The
40.6 s of the 160 MHz release run is over that figure and is a miss: that run
shared the machine with the project checks' rerun, the hand-off and a dry run
of CI, while the whole run of the same configuration took 28.5 s. The double
column's bench took 25.0, 32.1, 26.6 and 38.5 s in the same four runs.

Mutants, the same draw at both grades: 20 of 20 control mutants and 29 of 30
of all, by the testbench alone. The survivor is mutant 8, the second stage of
the readout side's chip reset synchronizer without its reset: a ``rst_n``
pulse in test mode with no clock edge in it then leaves the readout copy of
the mask, while the register and the core copy are cleared, and no hold
follows such a pulse. This is below release 1.2.1's 30 of 30, a miss of the
release build. A case for it (``config``: a mask applied, then such a pulse,
then a frame in every double column) was written after the build and is in
commit c2a72a6; it fails on a copy with that fault at both grades
(``make case-eco1-readout-sync-reset``), and a dry run of CI on a clean
clone of 6206127 with an empty HOME caught 30 of 30 and 20 of 20 by the
testbench alone in the ECO configuration's mutant run. No release build has
run the case yet.

Project checks
--------------

``make signoff`` ran ``make checks-eco1``: the checks of release 1.2.1 at
both grades, in the ECO's folder, which is laid out like a build folder with
the double column's databases and runs of 1.2.1 and the ECO configurations'
runs as the top's. Four of them failed there on their own paths, not on the
layout: utilization and hold buffers looked for the top's route stage, which
the ECO's folder does not have; the clock report took every sign-off input
whose name ends in ``viburnum/eco.def``, and the ECO's run also names its
start DEF; the scan shift simulation took only netlists of the route stage
and before. Commits 788e53d and 29f8a2d mend the paths, and ``make
checks-eco1`` ran again from 29f8a2d on the same databases:

.. list-table::
   :header-rows: 1

   * - Check
     - 140 MHz
     - 160 MHz
   * - flat timing, func
     - setup +0.563 ns, hold +0.072 ns
     - setup +0.127 ns, hold +0.072 ns
   * - flat timing, shift
     - setup +3.879 ns, hold +0.072 ns
     - the same
   * - clock report
     - **FAIL**: ``clk_ro`` skew 0.721 ns at slow against 0.6 ns (latest
       ``u_drain.successor[6]`` at 2.230 ns, earliest 1.509 ns), four SRAM
       read clocks up to 0.700 ns from their flops; ``clk_core`` 0.477 ns,
       ``spi_sclk`` 0.011 ns
     - **FAIL**: the same arrivals (one layout; the core clock does not change the readout tree)
   * - hold buffers
     - 3.52% of the top's cell area (403 cells), 0.06% in the double column
     - the same layout
   * - utilization, flat
     - 57.9% (target 56 +- 2%)
     - the same layout
   * - IR, both levels added
     - ``VDD`` 0.21%, ``VSS`` 0.23%, ``VDDA`` 0.84%, ``VSSA`` 0.86%
     - 0.22%, 0.25%, 0.90%, 0.92%
   * - supply pad current
     - pass, 2.67 mA a core ``VDD`` pad
     - pass, 2.87 mA a core ``VDD`` pad
   * - lanes
     - setup 0.990 ns, hold 1.703 ns at slow; 0.705 and 2.521 ns at fast
     - the same (the lanes do not see the core clock)
   * - port timing, view against flat
     - 0 of 560 pin checks over 10 ps in each mode and corner; optimism at
       most 7.0 ps, pessimism at most 9.0 ps
     - 0 of 560 pin checks over 10 ps in each mode and corner; optimism at most 7.0 ps, pessimism at most 9.0 ps
   * - scan shift through every chain
     - pass on the ECO stage's netlist: chains of 1,738, 1,813, 1,737 and 1,734 flops, 0 bits wrong (chain 1 holds the 76 new registers)
     - \-

The clock report's failure is the ECO's: each new leaf clock buffer hangs
from the nearest tree net that drives fewer than eight pins, which for the
drain's new registers lay a subtree away, and drives eight registers over
long wires, so those registers are clocked at 2.16 to 2.23 ns against
2.009 ns for the latest start register. The sign-off's own clock checks,
which hold the registers on each level's port paths near their mean arrival,
pass at both grades, and so do setup and hold. The item stands in
``signoff/pending`` as ``clock_report``. The next ECO round would give the new
registers buffers from the leaf level of their own drain subtree, with
smaller groups.

Not as planned
--------------

- The testbench checks the two applied copies where they act, at the pins,
  not by an assertion on the registers: the sign-off's bench rules keep a
  testbench at the pins, and its netlist and mutant runs are flat.
- The goals on the ECO's figures were set after the stage's trial runs.
- Mutant 8 survived the release build (above); the case for it came after.
- ``make signoff`` stopped with an error after its runs, because four project
  checks failed on their own paths (Project checks); the checks ran again from
  29f8a2d on the same databases.
- The 160 MHz release run's bench took 40.6 s, over 40 s (Tests).
- The clock report reads the top's functional SDC of release 1.2.1, without
  the ECO's crossing, which bounds no clock path that the report measures.

Hand-off
--------

``make handoff`` ran from commit 6206127 with a clean tree, on the release
build's databases and the checks' rerun: ``handoff manifest: release 1.3, 43
files from commit 6206127c42dc (clean)``. It holds the ECO'd chip's GDS, LEF,
Liberty at three corners, netlists with and without supplies, SPEF, the SDCs
of both grades with the ECO's crossing, the chain lists, the clock report and
the bump map, and its README tells the revisions apart by ``REVISION``.
