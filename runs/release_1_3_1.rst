Release 1.3.1
=============

Release 1.3.1 is release 1.3 with the ECO stage's clocking of the new
registers redone (`Chip top: clocking the ECO's new registers
<viburnum_eco1_2_clocks.rst>`__). The function, the RTL patch, the testbench
patch and the proved edit list are those of release 1.3, so ``REVISION`` still
reads 1; ``rtl/``, ``tb/``, release 1.2.1's flow scripts and configurations,
the locked limits and the ECO's goals are as they were. Only the ECO stage
(``flow/viburnum_eco1/eco.tcl``), the frozen table's generated exceptions, the
clock report's choice of SDC and the records changed.

Build
-----

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone of
commit 024bf42 with an empty build folder, from 04:45 to 06:29 (103 minutes),
and exited with status 0. It built both levels of release 1.2.1 from the RTL
(the top's DEF before the ECO, SHA-256 b81b571dd286e721, is the one that
release 1.2's clock report names), synthesized the patched RTL, made and
proved the edit list, ran the ECO stage on the routed 1.2.1 top, streamed its
GDS, wrote the frozen table's exceptions and the wire-length report, and ran
the whole sign-off of ``double_column``, ``viburnum_eco1``,
``double_column_160`` and ``viburnum_eco1_160``, then ``make checks-eco1`` at
both grades (the clock report included) and release 1.2.1's testbench on the
patched RTL and the ECO'd netlist. Beside the build ran release 1.3's stage
again in a scratch folder for the clock report's 1.3 column (04:55 to 05:10,
8 threads, with its sign-off extraction), and one trial of this release's
stage with a larger setup margin (05:47 to 05:49, 8 threads; Timing through
the new logic). The 1.2.1 top's configurations
(``viburnum``, ``viburnum_160``) were not run in this build. The record was
committed as 2114d88 in the build's clone, and the four ``--release`` runs ran
from it with a clean tree, one at a time, with nothing heavy beside them:
only the editing of these records and reads of the build's reports.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - Release run
   * - ``double_column``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, 441 s
   * - ``viburnum_eco1``
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 33 checks, 1,102 s
   * - ``double_column_160``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, 481 s
   * - ``viburnum_eco1_160``
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 33 checks, 1,239 s

The clocks of the new registers
-------------------------------

Cause. Release 1.3's stage placed each new cell at the mean place of the
cells it connects to, in list order, so the drain's new logic and registers
came to rest by the register file, 400 to 600 um from the drain's start
registers that they talk to. It then took the new registers in groups of
eight in list order and hung each group's leaf buffer from the nearest tree
net with room, which lay up to a subtree away, so the leaf buffers drove long
wires: the drain's new registers stood at 2.144 to 2.230 ns, and the start
registers of drain 1, whose tree net carried the new leaf buffers' stubs, at
up to 2.052 ns (1.953 ns in release 1.2.1).

Fix. The stage now places the new cells by a quadratic placement of the new
cells alone, pulls each new register towards the start registers of its clock
that it talks to, clocks it from the designed subtree of those registers,
groups each subtree's registers by place with the leaf buffer at the group's
centre, hangs a leaf on a leaf-level net of that subtree only within 50 um and
otherwise adds a branch buffer inside the subtree at the same depth, and sizes
the new leaf and branch buffers for the clock's latest arrival, first on
placement wires and again on the extracted wires of each routed round. Its
extraction now takes the technology LEF's cut resistances. No start clock cell
moved or changed size. The record of the clock tries gives each try's figures
before and after.

Clock report before and after
-----------------------------

Both columns are the project's clock report (``scripts/clock_report.py``) at
slow with the sign-off's extraction and the ECO configuration's functional SDC
at 140 MHz, which adds the ECO's crossing. "1.3" is release 1.3's stage (the
ECO stage script of commit 0894ef5, unchanged since the 1.3 build's fcd3555)
run again on this build's release 1.2.1 databases, with the same counts as
release 1.3's build (1,664 cells added, 924 removed, 2,397 nets unrouted),
its database extracted by ``signoff run --only parasitics``; release 1.3's own
record read the 1.2.1 SDC, which does not count the readout mask's registers
among the flops of port B, and gave the largest read clock gap as 0.700 ns.
"1.3.1" is this build's ``make checks-eco1``.

Earliest and latest effective arrivals (ns). The 1.2.1 column is the clock
report that stood in ``doc/`` before this release, which release 1.2's build
made on the same DEF with the 1.2.1 functional SDC:

.. list-table::
   :header-rows: 1

   * - Domain, corner
     - Release 1.2.1
     - 1.3
     - 1.3.1
   * - ``clk_core``, slow
     - 1.489 to 1.956, skew 0.467
     - 1.486 to 1.963, skew 0.477; latest ``u_register_file.buffer_mask[1]``
       (new)
     - 1.483 to 1.960, skew 0.477; latest ``g_dc[4]``'s ``clk`` pin
       (start), earliest ``g_eoc[2]``'s ``A_CLK`` (start)
   * - ``clk_ro``, slow
     - 1.490 to 2.009, skew 0.519
     - 1.509 to 2.230, skew 0.721 (**FAIL**); latest ``u_drain.successor[6]``
       (new)
     - 1.480 to 1.982, skew 0.502; latest
       ``u_drain.u_write_pointer_sync.q[67]`` (start), earliest
       ``g_eoc[1]``'s ``B_CLK`` (start)
   * - ``spi_sclk``, slow
     - 0.782 to 0.794, skew 0.012
     - 0.784 to 0.795, skew 0.011
     - 0.782 to 0.794, skew 0.012
   * - ``clk_core``, fast
     - 0.606 to 0.843, skew 0.237
     - 0.605 to 0.843, skew 0.238
     - 0.604 to 0.844, skew 0.240; latest ``g_dc[4]``'s ``clk`` pin (start)
   * - ``clk_ro``, fast
     - 0.619 to 0.862, skew 0.243
     - 0.620 to 0.948, skew 0.328; latest ``u_drain.successor[6]`` (new)
     - 0.612 to 0.868, skew 0.257; latest
       ``u_clock_reset.u_chip_readout_sync.first_stage`` (new)

The new registers' arrivals at slow, by register group (ns):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - 1.3
     - 1.3.1
   * - ``u_register_file.buffer_mask`` (``clk_core``)
     - 8
     - 1.963
     - 1.904
   * - ``u_mask_control.core_mask`` (``clk_core``)
     - 8
     - 1.954
     - 1.892 to 1.936
   * - ``clk_core`` start registers, for comparison
     - 548
     - 1.877 to 1.948
     - 1.880 to 1.943
   * - ``u_drain.successor``
     - 24
     - 2.144 to 2.230
     - 1.928 to 1.972
   * - ``u_drain.first_buffer``, ``following``
     - 6
     - 2.023 to 2.025
     - 1.953 to 1.957
   * - ``u_drain.last_buffer``, ``single``
     - 4
     - 2.147 to 2.148
     - 1.937 to 1.956
   * - ``u_mask_control.u_mask_sync``
     - 16
     - 2.053 to 2.228
     - 1.961 to 1.980
   * - ``u_mask_control.readout_mask``
     - 8
     - 2.053 to 2.229
     - 1.955 to 1.965
   * - ``u_clock_reset.u_chip_readout_sync``
     - 2
     - 2.023
     - 1.968 to 1.970
   * - ``clk_ro`` start registers, for comparison
     - 541
     - 1.925 to 2.052
     - 1.877 to 1.982

The SRAM read clocks (port B, ``clk_ro``) against the flops that launch into
the port or capture from it, at slow:

.. list-table::
   :header-rows: 1

   * - ``B_CLK`` of
     - 1.3: effective arrival; its flops' arrivals; largest gap
     - 1.3.1: the same
   * - ``g_eoc[0]``
     - 1.528; 1.955 to 2.228; **0.700**
     - 1.532; 1.922 to 1.962; 0.430
   * - ``g_eoc[1]``
     - 1.509; 1.955 to 2.229; **0.719**
     - 1.480; 1.922 to 1.961; 0.481
   * - ``g_eoc[2]``
     - 1.607; 1.955 to 2.148; 0.541
     - 1.570; 1.913 to 1.965; 0.395
   * - ``g_eoc[3]``
     - 1.538; 1.955 to 2.148; **0.610**
     - 1.496; 1.913 to 1.962; 0.466
   * - ``g_eoc[4]``
     - 1.579; 1.925 to 2.148; 0.569
     - 1.573; 1.913 to 1.961; 0.388
   * - ``g_eoc[5]``
     - 1.566; 1.925 to 2.148; 0.582
     - 1.560; 1.914 to 1.961; 0.401
   * - ``g_eoc[6]``
     - 1.516; 1.931 to 2.148; **0.632**
     - 1.516; 1.914 to 1.981; 0.465
   * - ``g_eoc[7]``
     - 1.571; 1.930 to 2.148; 0.577
     - 1.547; 1.912 to 1.982; 0.435

Against the targets, at slow and at both grades (the arrivals do not depend
on the core clock's period, and both grades' reports give the same figures):

- No new register sets its domain's earliest or latest arrival. The latest
  new ``clk_ro`` register, ``u_mask_control.u_mask_sync``, stands at 1.980
  ns, 2 ps below the latest start register; the latest new ``clk_core``
  register at 1.936 ns, 24 ps below ``g_dc[4]``'s clock pin.
- ``clk_ro`` skew is 0.502 ns, 17 ps below release 1.2.1's 0.519 ns: the
  latest start register, in drain 3's subtree, which the ECO does not
  touch, reads 27 ps earlier (1.982 against 2.009 ns); the ECO removed
  194,039 um of the old logic's wire, and the coupling beside those clock
  nets with it, which was not traced further. The earliest pin, ``g_eoc[1]``'s ``B_CLK``
  at 1.480 ns, stands 10 ps below release 1.2.1's earliest (``g_eoc[3]``'s
  ``B_CLK``, 1.490 ns): the read clock pins arrive between 23 ps earlier and
  5 ps later than in release 1.2.1, which was not traced further.
- ``clk_core`` skew is 0.477 ns, 10 ps above release 1.2.1's 0.467 ns, and
  so more than the few ps that the target allows. Neither end is a new
  register: the earliest pin, ``g_eoc[2]``'s ``A_CLK``, reads 6 ps earlier,
  because its internal delay, which follows the slew of its address pins,
  fell from 0.527 to 0.520 ns, and the latest, ``g_dc[4]``'s clock pin with
  its view's insertion, reads 4 ps later. The same 0.477 ns stood in release
  1.3. The item is listed below (Not as planned).
- Every SRAM clock pin stands within 0.6 ns of every flop that talks to it:
  the largest gap is 0.481 ns (``g_eoc[1]``'s ``B_CLK``) at slow, and 0.463
  ns at a double column's clock pin.
- At fast, which the target does not cover, ``clk_ro``'s latest arrival is a
  new register, the readout side's chip reset synchronizer (0.868 ns, start
  registers up to 0.852 ns), and skew is 0.257 ns against release 1.2.1's
  0.243 ns; the limit of 0.6 ns holds with room.

The clock report passes at both grades (``make checks-eco1``), and
``signoff/pending`` loses ``clock_report``. ``doc/clock_report.rst`` and
``doc/clock_report_160.rst`` are the two reports of this build, copied by
``make eco1-doc-clock-report``.

Wire length
-----------

``make eco1-wire`` (``scripts/eco_wire.py``) compares the routed lengths of
the start and the ECO'd database of this build. The ECO added 58,109 um of
signal and clock wire (+7.3%), against 178,198 um (+22.4%) for release 1.3's
stage on the same start:

- the removed logic had carried 194,039 um;
- the patch's own nets (870) carry 128,323 um (1.3: 150,281 um);
- the nets of 363 repair and hold buffers carry 112,573 um (1.3: 707
  buffers, 220,271 um);
- the 20 new clock nets carry 5,349 um;
- the 1,160 start nets whose route changed net +5,903 um (36,379 um longer,
  30,476 um shorter).

The patch's logic cells stand a median of 122 um from the start cells that
they connect to (90th percentile 330 um, largest 721 um), and its registers a
median of 42 um (largest 271 um). 273 of the 363 repair buffers sit on nets
that span more than 300 um with their buffers; the longest are the mask's
copies, which run from the register file at the core's left edge to each
double column's mask pins along the top of the SRAM band (up to 1.8 mm a
net) and to the four quarters of the drain band (2.4 mm). Release 1.3's
extra wire came from the placement: the drain's new logic and registers had
come to rest by the register file, 400 to 600 um from the drain. The
quadratic placement and the pull of the registers towards the start
registers that they talk to removed that. The remaining long nets join
places that the start's floorplan fixes, and the record of the clock tries
gives the figures of each try. The sign-off's ``wire_length_um`` fell from
970,613 to 850,632 um (-12.4%).

The ECO
-------

The edit list is release 1.3's, byte for byte: 921 logic cells and 76
registers, proved equal to the patched RTL's synthesis in functional mode
before the stage ran. The stage added 20 clock cells (ten leaf buffers of
``clk_ro``, five of ``clk_core``, and five branch buffers inside the
subtrees), against release 1.3's ten leaf buffers. It stitched the 16 new
``clk_core`` registers into chain 0 after
``g_eoc[1].u_end_of_column.write_pointer[0]`` and the 60 new ``clk_ro``
registers into chain 1 after ``u_drain.g_buffer[2].read_pointer[7]``, the
nearest start flops of each clock, so that no chain ends on a first stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.3.1, sign-off (``frozen``, ``goals``)
     - 1.3.1, the stage's own count
     - Goal
   * - cells added
     - 1,664
     - 1,345
     - 1,345: 886 of the edit list's 921 logic cells (the repair
       removed 30 of its buffers and 5 of its inverters), the 76 registers,
       20 clock cells, and 363 repair and hold buffers (1.3: 871 logic cells,
       the 76 registers, ten clock cells and 707 repair and hold buffers)
     - at most 2,000
   * - cells removed
     - 924
     - 924
     - 924
     - at most 1,000
   * - cells resized
     - 0
     - 0
     - \-
     - 0
   * - cells moved
     - 0
     - 0
     - \-
     - 0
   * - nets rerouted
     - 3,972
     - 3,517
     - 2,098 (the nets that the stage unrouted; 1.3: 2,397)
     - at most 5,000

The ``frozen`` check's lines, the same at both grades but for the time::

    PASS  frozen       11 of 11 items passed, 172 s
        note: placement: frozen.except allows 924 changes
        note: clock_tree: frozen.except allows 96 changes

against release 1.3's ``clock_tree: frozen.except allows 86 changes``: the
exceptions name the 76 registers and the 20 new clock cells, generated from
the stage's lists into ``signoff/viburnum_eco1.frozen.toml`` as before. Ports,
pins, pin order, outline, placement, clock tree and the layers TopMetal1,
TopMetal2, TopVia1 and TopVia2 have no change beyond them, and no start clock
cell moved or changed size.

.. image:: release_1_3_1_region.png
   :width: 600
   :alt: The ECO's region of the top, with the added cells alone

The picture (``make eco1-region``) shows the region that holds every added
cell (1,345 cells in 1,397 x 883 um), with the other standard cells left
out: the end-of-column and mask logic in the channels between the SRAMs, and
the drain's new logic in the drain band below them. The drain's 34 new
registers stand at x = 1,097 to 1,355 um and y = 461 to 616 um, beside the
registers they talk to; in release 1.3 they stood by the register file, at
x = 511 to 557 um and y = 948 to 1,047 um.

Timing through the new logic
----------------------------

The worst paths of the sign-off's timing reports (five a path group and
corner) that run through the new logic or end at a new register. In each
clock group of the table the worst path of the group is itself one through
the new logic, so no other path through it is worse.

.. list-table::
   :header-rows: 1

   * - Grade
     - Clock
     - Slack (ns)
     - Path
   * - 140 and 160 MHz
     - ``clk_ro``
     - +0.003 (setup, slow)
     - ``u_drain.head[26]`` (drain 2) through the drain's new buffer select
       (13 new cells) to ``u_drain.head[16]`` (drain 1)
   * - 140 MHz
     - ``clk_core``
     - +1.386 (setup, slow)
     - ``u_register_file.captured_address[4]`` through the new registers'
       read multiplexer (eight new cells) to ``u_register_file.read_data[0]``
   * - 160 MHz
     - ``clk_core``
     - +0.521 (setup, slow)
     - the same path
   * - both
     - ``clk_ro``
     - +0.135 (hold, fast)
     - ``u_drain.single`` to ``u_drain.last_buffer[2]``
   * - both
     - ``clk_core``, asynchronous
     - +0.238 (removal, fast)
     - the core side's chip reset synchronizer to
       ``u_register_file.buffer_mask[0]``'s reset

The top's worst setup slack is the first row, in both grades: +0.003 ns
against release 1.3's +0.277 ns. The stage's last round read +0.309 ns as
its worst slack, above its margin of 0.3 ns, and stopped repairing; a timing
session with the stage's written extraction reads this path at +0.304 ns. The
sign-off's report gives each of the path's long nets 5 to 10% more delay than
a timing session on the stage's database with the stage's own extraction:
``eco1_cell_648``, a ``sg13g2_nand2b_1`` on 105 fF, 1.073 against 0.998 ns,
and the start cell ``_05157_``, a ``sg13g2_inv_1`` on 136 fF, 0.729 against
0.681 ns. The path runs from drain 2's head registers to drain
1's, and the quadratic placement puts its cells between all of their pins,
so that its nets are long. A trial of the
stage with a setup margin of 0.6 ns, on the same start with the same threads,
ended at +0.321 ns by its own extraction, 12 ps better, for 366 more cells:
the repair cannot size the path's start cells, which the ECO's goals hold, nor
shorten its nets. The slack meets the sign-off's bar of 0 with the SDC's
0.3 ns of setup uncertainty and 5% derate on ``clk_ro``; the item is listed
below.

Figures against release 1.3
---------------------------

``runs/signoff.csv`` keeps release 1.2.1's lines for ``viburnum`` and
``viburnum_160``. The double column's lines repeated exactly. Every line of
the ECO'd top that moved, the same at both grades but for power:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.3.1
     - Cause
   * - ``cell_area_um2``
     - 162,610
     - 159,288
     - 363 repair and hold buffers against 707, for 20 clock cells against
       ten (-2.0%)
   * - ``wire_length_um``
     - 970,613
     - 850,632
     - the new cells placed by the logic they connect to (Wire length,
       -12.4%)
   * - ``setup_slack_ns``
     - +0.277
     - +0.003
     - the drain's head path through the new buffer select (Timing through
       the new logic)
   * - ``hold_slack_ns``
     - +0.0736
     - +0.0728
     - 0.8 ps on the worst hold path (``scan_in[2]`` into ``g_dc[4]``), whose
       clock pin reads 1 ps later at fast in the clock report (0.844 against
       0.843 ns); not traced further
   * - ``power_mw``, ``core_power_mw`` at 140 MHz
     - 69.00, 29.10
     - 69.11, 29.22
     - +0.11 mW on the workload run: the 20 new clock cells, nine of them
       ``sg13g2_buf_16``, draw 0.366 mW in this run, against fewer repair
       buffers and less wire; release 1.3's run was not split by cell, so the
       balance is not measured
   * - ``power_mw``, ``core_power_mw`` at 160 MHz
     - 71.19, 31.33
     - 71.31, 31.45
     - the same (+0.12 mW)

``synth_cells`` (5,628), ``timed_endpoints`` (7,124), the exceptions (42,
634 endpoints), dead and fill time (38 and 37), the readout rate (2.5 cycles
a word), the die and core areas and the clock periods repeated.

Tests
-----

Release 1.2.1's testbench, unchanged, passed all twelve runs at both periods
on the patched RTL and on the ECO'd routed netlist (``make
eco1-bench-released`` in the build: 24 of 24 on the RTL and 24 of 24 on the
netlist). The patched testbench, with the case for mutant 8 (commit c2a72a6),
passed every run in the four whole runs and in the release runs, and on the
synthesized and routed netlists from four start states (``gatesim`` 24 of
24).

Bench run times, the sum of the twelve runs' Verilator wall times:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - Release run
   * - ``double_column``
     - 26.6 s
     - 26.0 s
   * - ``viburnum_eco1``
     - 31.4 s
     - 25.4 s
   * - ``double_column_160``
     - 37.8 s
     - 29.9 s
   * - ``viburnum_eco1_160``
     - **40.3 s**
     - 35.7 s

The whole run of ``viburnum_eco1_160`` took 40.3 s, over the 40 s that the
sign-off asks of a bench's runs, and is a miss. Its bench ran from 05:41:54
to 05:46:19 beside the run's own other checks (``-j 8``) and reads of the
first runs' reports for this record; the build's other make steps wait for a
run to end. Two timing sessions of two threads, which read the drain path
above, ran for three seconds at 05:36, inside the bench of
``double_column_160`` (37.8 s). The release runs had nothing beside them.

Mutants, the same draw at both grades:

- ECO'd top: 30 of 30 of all and 20 of 20 control mutants, by the testbench
  alone, at both grades (release 1.3: 29 of 30 and 20 of 20; mutant 8 is
  now caught);
- double column: 30 of 30 and 19 of 20 at both grades, the survivor the first
  stage of a pixel's discriminator synchronizer without its reset, as
  before.

Release runs: the same scores in all four (top 30 of 30 and 20 of 20,
double column 30 of 30 and 19 of 20, by the testbench alone).

Project checks
--------------

``make signoff`` ran ``make checks-eco1``: release 1.2.1's checks at both
grades in the ECO's folder, with the ECO configuration's functional SDCs. All
passed; the build exited 0.

.. list-table::
   :header-rows: 1

   * - Check
     - 140 MHz
     - 160 MHz
   * - clock report
     - pass: ``clk_core`` 0.477 ns, ``clk_ro`` 0.502 ns, ``spi_sclk``
       0.012 ns at slow; SRAM clock pins within 0.481 ns of their flops,
       double column clock pins within 0.463 ns
     - pass: the same arrivals
   * - flat timing, func
     - setup +0.305 ns, hold +0.076 ns
     - setup +0.305 ns, hold +0.076 ns
   * - flat timing, shift
     - setup +4.102 ns, hold +0.076 ns
     - the same
   * - hold buffers
     - 3.61% of the top's cell area (406 cells), 0.06% in the double column
     - the same layout
   * - utilization, flat
     - 57.8% (target 56 +- 2%)
     - the same layout
   * - IR, both levels added
     - ``VDD`` 0.206%, ``VSS`` 0.231%, ``VDDA`` 0.835%, ``VSSA`` 0.856%
     - 0.223%, 0.251%, 0.898%, 0.921%
   * - supply pad current
     - pass, 2.68 mA a core ``VDD`` pad
     - pass, 2.88 mA a core ``VDD`` pad
   * - lanes
     - setup 0.988 ns, hold 1.690 ns at slow; 0.700 and 2.511 ns at fast
     - the same (the lanes do not see the core clock)
   * - port timing, view against flat
     - 0 of 560 pin checks over 10 ps in each mode and corner; optimism at
       most 6.9 ps, pessimism at most 9.2 ps
     - the same
   * - scan shift through every chain
     - pass on the ECO stage's netlist: chains of 1,754, 1,797, 1,737 and
       1,734 flops, 0 bits wrong
     - \-

Flat timing reads the flow's own extraction of each level, stitched, and
gives the drain path +0.305 ns where the sign-off's extraction gives
+0.003 ns: the check does not bound the top's setup on this layout, and the
sign-off's ``slack`` does. Release 1.3's flat timing read +0.563 ns against
the sign-off's +0.277 ns, the same kind of gap.

Not as planned
--------------

- ``clk_core`` skew is 0.477 ns, 10 ps above release 1.2.1's 0.467 ns,
  where the target asked for a few ps. Neither end of the domain is a new
  register (The clocks of the new registers); the earliest SRAM write clock's
  internal delay and the latest double column pin moved. The limit of 0.6 ns
  holds, and the clock report passes.
- The top's setup slack is +0.003 ns in both grades, against +0.277 ns in
  release 1.3, on the drain's head path through the new logic (Timing
  through the new logic). It meets the sign-off's bar; the stage's extraction
  reads it 0.30 ns better than the sign-off's, and a larger repair margin in
  the stage did not move it. This is a weakness of the stage's repair, which
  judges setup on its own extraction.
- The whole run of ``viburnum_eco1_160`` took 40.3 s for the bench's twelve
  runs, over 40 s (Tests), with the run's own checks and reads of reports
  beside it; the release runs took 25.4 to 35.7 s.
- At fast, ``clk_ro``'s latest arrival is a new register (0.868 ns against
  0.852 ns for the start registers); the target covers slow only.
- The 1.3 column of the clock report comes from release 1.3's stage run
  again on this build's release 1.2.1 databases and extracted by ``signoff
  run --only parasitics``, since release 1.3's own build folder was not kept.
  The run repeated release 1.3's counts (1,664 cells added, 924 removed,
  2,397 nets unrouted) and its ``clk_ro`` figures (0.721 ns, latest
  ``u_drain.successor[6]`` at 2.230 ns).
- Flat timing reads the flow's extraction, which gives the drain path
  +0.305 ns against the sign-off's +0.003 ns (Project checks).
- Release 1.3's record counted 997 of its 1,664 added cells as patch and
  clock cells, and so 667 as repair and hold buffers. Its stage, run again
  here with the same counts, adds 871 logic cells (its repair removed 50 of
  the edit list's 921), the 76 registers, ten clock cells and 707 repair and
  hold buffers; the figures above use that count.
- The SRAM read clock pins' moves against release 1.2.1 (23 ps earlier to
  5 ps later) and the 0.8 ps on the worst hold path were not traced.

Hand-off
--------

``make handoff`` ran in the build's clone from commit 41ac6d7, the commit of
this record, with a clean tree, on the release build's databases and
checks: ``handoff manifest: release 1.3.1, 44 files from commit 41ac6d7380c0
(clean)``. It holds the ECO'd chip's GDS, LEF, Liberty at three corners,
netlists with and without supplies, SPEF, the SDCs of both grades with the
ECO's crossing, the chain lists, the bump map and both grades' clock reports,
which are byte for byte ``doc/clock_report.rst`` and
``doc/clock_report_160.rst`` (one file more than release 1.3's 43). Its README
names release 1.3.1 and tells the releases apart by ``REVISION``.

After the release
-----------------

Two gaps were found after the records commit 41ac6d7, by reading the project
checks against the ECO'd design and the integration notes against the
release.

- **Four-state reset.** ``make checks-eco1`` ran release 1.2.1's checks that
  a grade changes, port timing and scan shift, but not the four-state reset
  check, so release 1.3.1's build did not simulate reset on the patched RTL
  or the ECO'd netlist. The check also read only ``designs/viburnum.json``
  and its watched units did not name ``u_core.u_mask_control``, which holds
  32 of the ECO's 76 new registers (``core_mask``, ``u_mask_sync`` and
  ``readout_mask``). ``scripts/xreset.py`` now takes ``--design``, the design
  description whose RTL and testbench package it simulates, and watches the
  mask control; ``make check-xreset-eco1`` runs it on the patched RTL and on
  the ECO'd top's netlist (``eco.v``) with the double column's, and ``make
  checks-eco1`` runs that target. ``make case-xreset-eco1`` removes the
  buffer mask register's reset value and must fail with an unknown
  ``u_core.u_mask_control.core_mask``; it is part of ``make check-cases``.
- **Integration notes.** The Integration notes still said that no build of
  release 1.3 had been made and gave release 1.2.1's figures. They now give
  release 1.3.1's: the verdicts, clock arrivals, lane and chip margins,
  power, supply currents, IR drop, scan chains, the port timing comparison
  and the pad table from the ECO'd DEF. The double column's figures are
  unchanged. The specification's Release 1.3 section, which also said that
  no run had been made, and the README's Releases row, which called the
  clock report in target while ``clk_core`` stands 10 ps above release
  1.2.1's, were corrected with them.

Second build
~~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone of
e9e3932 (whose changes after 024bf42 are records only) with an empty build
folder, from 15:01 to 16:39 UTC on 2026-12-22, and exited 0. The four-state
reset changes above were copied into the clone after its ECO stage and
before its sign-off runs began, so its ``make checks-eco1`` ran the new
target; no stage of the layout was made again by them.

- ``SIGNOFF PASS`` in all four runs: ``double_column`` and
  ``double_column_160`` 29 checks, ``viburnum_eco1`` and
  ``viburnum_eco1_160`` 31. The lock check was not applicable, since the
  clone stood in a folder with no locked copy beside it; release build R gave
  30 and 32 with it.
- ``--record`` rewrote ``runs/signoff.csv`` with no change: every sign-off
  figure of the four runs is the same as in build R.
- The ECO'd DEF has the same SHA-256 (e07ae7b079c88194), and both clock
  reports are those of ``doc/`` but for the dates of their inputs.
- ``make checks-eco1`` passed at both grades with build R's figures (clock
  report, flat timing, IR sum, pad current, lanes 0.988 / 1.690 ns at slow
  and 0.700 / 2.511 ns at fast, port timing, scan shift with chains of
  1,754, 1,797, 1,737 and 1,734 flops).
- Four-state reset, in that build: ``PASS`` on the patched RTL (4 outputs
  and 1,554 unit signals watched from late reset to 700 ns, against 1,511 on
  release 1.2.1's RTL) and on the ECO'd netlist (1,390 register outputs,
  against 1,314 on release 1.2.1's top after its ECO stage: the 76 new
  registers). Before the mask control was watched, the same netlist gave
  1,358, 32 short. ``make case-xreset-eco1`` failed as it should, with 15
  unknown signals, ``u_core.u_mask_control.core_mask`` among them, and
  ``make case-xreset`` and ``make check-xreset`` on release 1.2.1's RTL and
  netlists still fail and pass as before.
- The release 1.2.1 testbench passed on the ECO'd RTL and netlist at both
  periods (24 of 24 each).

Not run: the four ``--release`` runs, ``make handoff`` and the whole of
``make check-cases`` on this build; only the two reset cases above ran.
