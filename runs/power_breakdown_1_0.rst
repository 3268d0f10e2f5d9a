Power of release 1.0 by level, group and unit
=============================================

Release 1.0 takes 92.90 mW at the typical corner on the workload run, 53.0 mW
of it in the core and 39.94 mW in the pads. This record splits that figure by
level, by group of cells and by unit, and gives for each register class the
share of clock cycles in which its next state differs from its present state.
It is the measurement ahead of clock gates on the pixel's hit, TOA and TOT
flops.

The power comes from the release build of commit 5358340, run `Release 1.0
<release_1_0.rst>`__, read from a copy of its build folder. The tables below
are taken from the generated files, and were made by::

    make power-breakdown BUILD=/var/cache/viburnum/power_work POWER_FROM=/var/cache/viburnum/build_r10
    make next-state-activity BUILD=/var/cache/viburnum/power_work POWER_FROM=/var/cache/viburnum/build_r10
    make case-power-breakdown BUILD=/var/cache/viburnum/power_work

on the commit that adds this record. The first reads ``instances.tsv`` and
``report.json`` of both levels' sign-off power check, and the DEF that each
power check read, which it holds to the report's SHA-256. The last failed as
it should::

    FAIL power breakdown: double_column: the instances add up to 0.035 mW, the report gives 0.065 mW

Note that the top's ``report.json`` in the copy ends on a failed verdict: its
bench, coverage and gate-level checks could not build the bench there. Its
power check passed and gives the release's figures (92.904 mW, and 5.4851 mW
for the double column), so the split rests on the release's power run.

Method
------

- Every instance of both power tables is counted. The top counts each of its
  eight double columns at the double column's own ``power_mw``, 5.485 mW, as
  the sign-off does, so the top's rows add up to its ``power_mw``.
- The clock network is traced in the DEF from the ports of the clocks that
  the power check names (``clk``, and ``clk_core``, ``clk_ro``,
  ``spi_sclk`` through their pad cells) through buffers, inverters and the
  clock pins of clock gates. The traced cells match the names of the clock
  tree builder and the flow (``clkbuf_*``, ``u_clock_*``, the four
  configuration clock gates) except three cells on the forwarded
  ``lane_clk``: the inverter of ``lane_clk = ~clk`` (``_06135_``) and two
  delay cells.
  The traced network gives exactly the report's ``clock_power_mw`` at both
  levels (1.327 and 3.349 mW), and the flops, logic, macro and pad groups
  equal the report's split as well.
- Flops, SRAMs, front ends and partitions take their unit from the
  instance name. Logic takes the unit of the registers that its cone feeds,
  else of those that feed it. Logic that reaches several units is shared,
  and is 0.012 mW in all.

Power by level
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Report power_mw
     - Sum of instances
   * - double column, one
     - 5.485
     - 5.485
   * - double columns, 8 x
     - 43.881
     - 43.881
   * - top, own cells
     - 
     - 49.023
   * - top, own cells without pads
     - 
     - 9.081
   * - chip
     - 92.904
     - 92.904
   * - chip without pads
     - 52.962
     - 52.962

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - Double column
     - 8 double columns
     - Top, own cells
     - Chip
     - Chip (%)
   * - flops
     - 3.169
     - 25.349
     - 5.077
     - 30.426
     - 32.7
   * - clock network
     - 1.327
     - 10.618
     - 3.349
     - 13.967
     - 15.0
   * - logic
     - 0.029
     - 0.233
     - 0.408
     - 0.641
     - 0.7
   * - SRAMs
     - 0.000
     - 0.000
     - 0.247
     - 0.247
     - 0.3
   * - front ends
     - 0.960
     - 7.680
     - 0.000
     - 7.680
     - 8.3
   * - pads
     - 0.000
     - 0.000
     - 39.942
     - 39.942
     - 43.0
   * - total
     - 5.485
     - 43.881
     - 49.023
     - 92.904
     - 100.0

Flops take 30.4 mW, 57% of the 53.0 mW without pads, and the clock network
14.0 mW, 26%. Logic takes 0.64 mW, 1.2%. The front ends' 7.68 mW is the
25 uA a cell of the abstract.

Power by unit
-------------

Double column, with its 32 pixels (the last two columns are the eight double
columns on the chip and the share of the double column):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Flops (mW)
     - Clock (mW)
     - Logic (mW)
     - Macros, pads (mW)
     - Total (mW)
     - 8 x (mW)
     - Share (%)
   * - synchronizer and edge flop
     - 96
     - 0.575
     - 0.000
     - 0.000
     - 0.000
     - 0.575
     - 4.603
     - 10.5
   * - hit
     - 32
     - 0.188
     - 0.000
     - 0.002
     - 0.000
     - 0.189
     - 1.514
     - 3.5
   * - TOA
     - 256
     - 1.418
     - 0.000
     - 0.005
     - 0.000
     - 1.422
     - 11.378
     - 25.9
   * - TOT
     - 160
     - 0.862
     - 0.000
     - 0.002
     - 0.000
     - 0.864
     - 6.911
     - 15.7
   * - configuration
     - 160
     - 0.006
     - 0.000
     - 0.000
     - 0.000
     - 0.006
     - 0.047
     - 0.1
   * - pixel logic of several classes
     - 0
     - 0.000
     - 0.000
     - 0.001
     - 0.000
     - 0.001
     - 0.006
     - 0.0
   * - column arbiter
     - 20
     - 0.121
     - 0.000
     - 0.020
     - 0.000
     - 0.140
     - 1.122
     - 2.6
   * - front ends
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.960
     - 0.960
     - 7.680
     - 17.5
   * - clock network
     - 0
     - 0.000
     - 1.327
     - 0.000
     - 0.000
     - 1.327
     - 10.618
     - 24.2
   * - shared logic
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0.0
   * - total
     - 724
     - 
     - 
     - 
     - 
     - 5.485
     - 43.881
     - 100.0

Per pixel:

.. list-table::
   :header-rows: 1

   * - Class
     - Flops a pixel
     - Power a pixel (uW)
   * - synchronizer and edge flop
     - 3
     - 17.98
   * - hit
     - 1
     - 5.91
   * - TOA
     - 8
     - 44.45
   * - TOT
     - 5
     - 26.99
   * - configuration
     - 5
     - 0.18
   * - pixel logic of several classes
     - 0
     - 0.02

Top, own cells and the eight double columns:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Flops (mW)
     - Clock (mW)
     - Logic (mW)
     - Macros, pads (mW)
     - Total (mW)
     - Share (%)
   * - end of column
     - 408
     - 2.092
     - 0.000
     - 0.013
     - 0.000
     - 2.105
     - 2.3
   * - hit buffer
     - 0
     - 0.000
     - 0.000
     - 0.116
     - 0.247
     - 0.364
     - 0.4
   * - drain
     - 447
     - 1.658
     - 0.000
     - 0.152
     - 0.000
     - 1.810
     - 1.9
   * - lane serializer
     - 90
     - 0.466
     - 0.000
     - 0.109
     - 0.000
     - 0.575
     - 0.6
   * - SPI and registers
     - 176
     - 0.645
     - 0.000
     - 0.000
     - 0.000
     - 0.645
     - 0.7
   * - frame sequencer
     - 22
     - 0.135
     - 0.000
     - 0.005
     - 0.000
     - 0.141
     - 0.2
   * - clock and reset
     - 10
     - 0.054
     - 0.000
     - 0.000
     - 0.000
     - 0.054
     - 0.1
   * - clock network
     - 0
     - 0.000
     - 3.349
     - 0.000
     - 0.000
     - 3.349
     - 3.6
   * - pads
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 39.942
     - 39.942
     - 43.0
   * - double columns
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 43.881
     - 43.881
     - 47.2
   * - rest
     - 7
     - 0.028
     - 0.000
     - 0.000
     - 0.000
     - 0.028
     - 0.0
   * - shared logic
     - 0
     - 0.000
     - 0.000
     - 0.011
     - 0.000
     - 0.011
     - 0.0
   * - total
     - 1160
     - 
     - 
     - 
     - 
     - 92.904
     - 100.0

Next-state fractions
--------------------

In the 1.0 RTL every one of these flops takes every edge of its clock, so a
cycle in which the next state differs is a cycle in which the register's
value changes at the next edge. The counts come from the RTL of the same
testbench run that sign-off's power check uses (``+test=workload``,
``+verilator+seed+1``, 7.142 ns). It ends at 58,069.337 ns with 48 frames and
2,068 hits on the lanes, as the sign-off's gate-level activity run does, and
every cycle from start to end is counted. The core clock rose 8,131 times
(sign-off counts 8,130 cycles).

.. list-table::
   :header-rows: 1

   * - Class
     - Clock
     - Mean (%)
     - Minimum (%)
     - Maximum (%)
   * - synchronizer and edge flop
     - clk
     - 0.58
     - 0.15
     - 1.08
   * - hit
     - clk
     - 0.20
     - 0.05
     - 0.37
   * - TOA
     - clk
     - 2.38
     - 0.44
     - 5.26
   * - TOT
     - clk
     - 0.93
     - 0.26
     - 1.92
   * - configuration
     - config_clk
     - 0.00
     - 0.00
     - 0.00
   * - configuration
     - clk
     - 0.00
     - 0.00
     - 0.00
   * - hit, TOA and TOT together
     - clk
     - 2.51
     - 0.49
     - 5.47

The configuration bits never changed at an edge of their gated clock. The
workload loads no configuration, and that clock rose 34 times in each
superpixel, while the chain was in reset. The synchronizer's first
stage changes with the discriminator, so that class follows the hit rate.

Units of the top (the fraction of the cycles of the unit's clock in which any
of its registers changes, and the mean over its registers):

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Registers
     - Flops
     - Any register (%)
     - Mean register (%)
   * - end of column
     - clk_core
     - 80
     - 408
     - 53.04
     - 1.81
   * - drain
     - clk_ro
     - 23
     - 447
     - 63.58
     - 12.77
   * - lane serializer
     - clk_ro
     - 7
     - 90
     - 99.60
     - 53.65
   * - SPI and registers
     - clk_core
     - 20
     - 107
     - 0.10
     - 0.01
   * - SPI and registers
     - spi_sclk
     - 7
     - 69
     - 100.00
     - 21.13
   * - frame sequencer
     - clk_core
     - 7
     - 22
     - 99.58
     - 14.82
   * - clock and reset
     - clk_core
     - 6
     - 6
     - 0.05
     - 0.01
   * - clock and reset
     - clk_ro
     - 4
     - 4
     - 0.07
     - 0.02
   * - rest
     - clk_core
     - 1
     - 1
     - 0.00
     - 0.00
   * - hit buffer, write enable
     - clk_core
     - 8 SRAMs
     - 
     - 3.77
     - 
   * - hit buffer, read enable
     - clk_ro
     - 8 SRAMs
     - 
     - 5.28
     - 

The end of column counts its eight instances together. Each alone changes a
register in 10.5% of the core cycles on average (9.7% to 11.3%), mostly its
write pointer and the read pointer's synchronizer. The SPI slave's clock
runs only during a transaction, 48 cycles in this run.

Where clock gates pay
---------------------

- Hit, TOA and TOT take 2.48 mW of each double column's 5.49 mW, 19.8 mW on
  the chip or 37% of the core without pads, and one pixel's set of them
  changes in 2.5% of the cycles on average and 5.5% at most. These flops are
  where a gate pays. A gate on them must still open for at least those
  cycles, and the 1.1 figures will give its real open fraction.
- The configuration bits already sit behind a clock gate. Their 160 flops
  take 0.006 mW a double column, 0.04 uW a flop against 5.5 uW for a TOA
  flop that takes every edge. So nearly all of an idle flop's power is its
  clock pin, and a closed gate removes it.
- The synchronizer and edge flop change in 0.6% of the cycles but must
  sample the asynchronous discriminator at every edge, so their 4.6 mW on
  the chip stays.
- At the top, the frame sequencer's TOT divider and the lane serializer
  change in nearly every cycle, and gates there would not pay. The register
  file and configuration loader on the core clock change in 0.1% of the
  cycles and hold 0.64 mW of flops, the best candidate at the top. The ends
  of column (2.09 mW of flops, 10.5% each) and the drain (1.66 mW, 12.8% a
  register on average) would need gates per register group.

Not measured
------------

- Release 1.1 and the open fraction of its pixel gate. The target reports
  ``gate_enable`` when ``rtl/pixel.sv`` has it, and the 1.0 pixel has none.
- The split of a flop's power between its clock pin and its data. The power
  tables give one figure per cell, and the configuration flops above are the
  only measure of a gated flop.
- The saving in the clock tree. A gate would also take the leaf buffers and
  wires behind it out of most cycles, part of the double column's 1.33 mW of
  clock network, and that depends on where the gates are placed.
- Glitch power, which the sign-off's zero-delay activity leaves out, other
  corners, and runs other than the workload.
- The next-state fractions of the column arbiter, which is a double-column
  unit and not part of this count.
