Clock gates on the pixel's counters
===================================

Release 1.0 took 53.0 mW in the core on the workload run at the typical
corner, against a goal of 40 mW. Most of it was clock: each double column
spent 3.17 mW in its flops and 1.33 mW in its clock tree, and the pixel's hit,
TOA and TOT flops alone took 2.47 mW of each double column's 5.485 mW
(`Power of release 1.0 by level, group and unit <power_breakdown_1_0.rst>`__).
Those 14 flops of a pixel take every edge of the 140 MHz clock, but on the
workload a pixel's set of them changes in only 2.51% of the core cycles (0.49
to 5.47% over the 256 pixels). This is the reason for the RTL change below.

Changes
-------

- **RTL.** Each pixel clocks ``hit``, ``toa[7:0]``, ``tot_active`` and
  ``tot[3:0]`` through its own ``clock_gate`` (``u_pixel.u_clock_gate``,
  ``sg13g2_slgcp_1``), whose test enable is ``scan_en``. The enable is the OR
  of a record, a running TOA or TOT counter, a hit that waits for its grant
  after the frame has closed, ``tot_active`` clearing, and the reset. The
  next states are written out once, and two assertions check in every
  testbench run that the gate is open whenever a gated flop would change and
  closed while the pixel holds nothing. The synchronizer and ``disc_last``
  stay on the free clock, since they sample the asynchronous discriminator.
- **Clock tree.** The double column's tree script finds every clock gate by
  its cell, moves it to the centre of the flops that it drives inside its
  pixel's region, and legalizes it before the tree is built, so that the tree
  builder balances each gated branch with the gate's own delay counted.
- **Goals.** The top's configuration holds the core power without the pads at
  40 mW, and the double column's its share of 3.8 mW: the top's own flops,
  trees, logic and SRAMs took 9.1 mW in release 1.0 and are not gated.
- **Checks.** The clock report gains the double column's registers by class,
  its gates' clock pins and the short paths across the branches, and flat
  timing lists the paths from the gated flops into the column register and
  the end of column. The bench targets now also read the simulator's exit
  status and its ``ERROR`` lines: the simulator reported the first form of
  the idle assertion failing at the edge that releases the reset, which the
  targets had let pass, and Verilator had not reported.

Choice of gates
---------------

One gate a pixel was chosen over one a superpixel. A pixel's gate is open only
while that pixel counts or waits: 3.20% of the core cycles on the workload on
average, 0.96 to 6.19% over the 256 pixels (``make next-state-activity`` on
the RTL of this change), against the 2.51% in which its flops can change. A
superpixel's gate would be open whenever any of its eight pixels
holds a hit. One gate for all 14 flops was chosen over one for TOA and one for
the rest, since a second gate's clock pin costs about as much as what it
would save on the five TOT flops, which TOA's enable keeps clocked anyway for
most of their changes.

The top was left ungated. Its flops took 5.08 mW and its clock trees 3.35 mW,
and its busiest units change in most cycles: the lane serializer and the
frame sequencer in 99.6% of their clock's cycles, the drain in 63.6%, and the
eight ends of column together in 53.0%. The register file and configuration
loader change in 0.1% of the cycles but take 0.64 mW. The goal is met
without them.

Results
-------

Figures come from the working build of commit 9eb730a (``make
viburnum-gds`` and both whole sign-off runs), and the release build repeated
them (`Release 1.1 <release_1_1.rst>`__).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - With the gates
   * - double column power, workload, typical
     - 5.485 mW
     - 2.429 mW
   * - chip power without the pads
     - 52.96 mW
     - 28.71 mW
   * - chip power with the pads
     - 92.90 mW
     - 68.65 mW
   * - double column setup / hold (sign-off)
     - +0.297 / +0.062 ns
     - +0.408 / +0.043 ns
   * - top setup / hold (sign-off)
     - +0.754 / +0.039 ns
     - +0.916 / +0.062 ns
   * - flat timing, func, setup at slow / hold at fast
     - +0.754 / +0.015 ns
     - +1.078 / +0.032 ns
   * - double column cells after synthesis
     - 3,195
     - 3,297
   * - double column cell area
     - 71,493 um2
     - 73,024 um2
   * - flat utilization
     - 57.0%
     - 57.4%

Power by group, in mW at the typical corner on the workload run, from ``make
power-breakdown`` on each build's sign-off reports:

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

In the double column the gated flops went from 2.467 to 0.116 mW and the clock
network from 1.327 to 0.623 mW. What still toggles on every edge is the
synchronizer and edge flop of each pixel (0.573 mW a double column), the column
register and frame state (0.120 mW), the tree up to the gates and the gates'
own clock pins. The front ends' 0.96 mW is their Liberty's leakage.

Clock tree and hold
-------------------

The gated branches are balanced against the free ones. From the double
column's clock pin, with the sign-off's extraction (Clock report, Double
column branches):

.. list-table::
   :header-rows: 1

   * - Registers
     - Slow (ns)
     - Fast (ns)
   * - synchronizer and edge flop, free
     - 0.962 to 1.051
     - 0.396 to 0.427
   * - hit, TOA and TOT, behind the pixel's gate
     - 1.013 to 1.074
     - 0.410 to 0.434
   * - configuration, behind the superpixel's gate
     - 1.010 to 1.038
     - 0.418 to 0.437
   * - column register and frame state, free
     - 0.978 to 1.022
     - 0.400 to 0.419
   * - skew over all 724
     - 0.112
     - 0.041

A pixel gate's clock pin arrives at 0.601 to 0.635 ns at slow, and its gated
clock at 0.811 to 0.851 ns. The mean register arrival rose from 0.817 to
0.971 ns at slow, and the top's core insertion from the pad is 1.948 ns
(limit 3.5 ns) with 0.429 ns of skew (limit 0.6 ns).

Hold margins at fast of the short paths across the new branches:

.. list-table::
   :header-rows: 1

   * - Path
     - Hold slack at fast
     - Source
   * - synchronizer and edge flop into the gated flops, data pin
     - +0.194 ns
     - clock report
   * - the same, scan pin
     - +0.128 ns
     - clock report
   * - gated flops into the column register, data pin
     - +0.277 ns
     - clock report
   * - the same, scan pin
     - +0.152 ns
     - clock report
   * - column register into the gated flops (grant), data pin
     - +0.375 ns
     - clock report
   * - enable logic into the gates' enable pins
     - +0.246 ns
     - clock report
   * - gated flops into the end of column
     - no path: every path leaves through the column register
     - flat timing
   * - column register into the end of column
     - +0.262 ns
     - flat timing

The gates' enable pins have +0.598 ns of setup at slow. Hold buffers are
3.68% of the top's cell area and 0.01% of the double column's (limit 8%).

Checks
------

- The testbench passes all twelve runs in the simulator and in Verilator with
  the assertions active, and in both whole sign-off runs.
- ``make case-gate-enable-no_read_wait`` and ``case-gate-enable-never_closed``
  show the assertions stopping a run: an enable without the wait for the
  grant fails ``gate_covers_change`` 3,215 times in the ``single_hit`` run,
  and a gate that never closes fails ``gate_closed_idle``.
- The scan shift check passes with the same four chains (1,738, 1,737, 1,737
  and 1,734 flops), so the gates are open in shift.
- Mutants: the double column's run caught 29 of 30 and 19 of 20. The mutant
  that inverts ``~disc_sync`` in ``tot_release`` survived the chip testbench,
  since mutants run without assertions and the testbench never lets a pulse
  outlast the TOA range and pulse again in the same frame. A directed bench
  of the double column catches it (Release 1.1, Mutants).

Not checked: the gate's power with a glitching enable (the activity comes from
a run without delays), and the top's units, which were not gated.
