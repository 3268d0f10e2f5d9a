Project checks
==============

The sign-off command judges each level of Viburnum-ROC on its own. What spans
both levels, or what it does not measure, is checked by eight short scripts of
ours. Each one is a make target in ``scripts/checks.mk``, prints the database,
netlist or report that it read with its date (the commit for RTL), and fails
when an input, a section of it or a tool is missing. ``make -k checks`` runs
them all.

Every check has a bad input under ``tests/cases``, and ``make check-cases``
shows each check failing on it. A case that passes fails that target.

Checks
------

The status below is that of the latest run, on 2026-12-20, on the databases
of the top's rerun with the DRC fixes (commit 846e615, routed 20:43) and the
double column of 19:06. ``make -k checks`` passed every check.

.. list-table::
   :header-rows: 1

   * - Check
     - What it measures
     - Limit
     - Target
     - Status
   * - Four-state reset
     - A four-state simulation of the chip with every clock running, ``rst_n``
       low for 400 ns and the other inputs held. Every value of the control
       outputs (``lane_data``, ``lane_clk``, ``spi_miso``, ``buf_full``) and of
       the control units is read from 50 ns before the release to 300 ns
       after it. In a netlist the units' register outputs are read.
     - no unknown value
     - ``check-xreset``
     - run on the RTL at 02d3044 and on the synthesized netlists of 19:05 and
       19:06, both pass
   * - Flat utilization
     - The double column's standard cells and front ends times the eight
       copies, the top's standard cells and the eight SRAMs, over the top's
       core area. Fill and decap cells are not counted.
     - 56 +- 2%
     - ``check-utilization``
     - run on ``build/double_column/final.def`` (19:06) and
       ``build/viburnum/route.def`` (20:43), passes at 57.0% of the
       1,782.72 x 1,784.16 um core (59.0% on the first 1,750 um core)
   * - Hold-buffer area
     - Area of the cells named ``holdN`` by hold repair and of every
       ``sg13g2_dlygate*`` cell, over the standard-cell area, for each level
       after the clock tree.
     - 8%
     - ``check-hold-buffers``
     - run on the same databases, passes (double column 0.05%, top 3.62%)
   * - Clock report
     - Arrivals from the clock pads at the slow and fast corners, skew and
       insertion in each domain, the SRAM and double column clock pins against
       the flops that talk to them, hold slack at those pins, and the clock
       trees. Written to ``build/checks/clock_report.rst``.
     - skew 0.6 ns per domain, insertion 3.5 ns
     - ``clock-report``
     - run on ``build/viburnum/route.def`` with ``route.spef`` (20:43),
       passes (skew 0.439 ns in ``clk_core`` and 0.475 ns in ``clk_ro`` at
       slow, insertion 1.910 and 1.944 ns)
   * - IR drop of both levels
     - The ``drop/NET`` items of the ir check in both levels' sign-off
       reports, added for ``VDD``, ``VSS``, ``VDDA`` and ``VSSA``.
     - 3% of the supply
     - ``check-ir-sum``
     - run on the whole sign-off reports of the double column (19:53) and
       the top (21:19), passes (``VDD`` 0.46%, ``VSS`` 0.48%, ``VDDA`` 1.89%,
       ``VSSA`` 1.94%)
   * - Supply pad current
     - DC current of each core supply pad, each I/O supply pad and each lane
       pad, from the top's ``power_mw`` less ``pad_power_mw``, or else from the
       specification's power estimate.
     - each pad's DC limit, rated from its abstract and the technology LEF's
       current densities
     - ``check-pad-em``
     - run on the top's whole sign-off report (21:19, 52.8 mW without the
       pads), passes (4.8 mA a core supply pad and 13.2 mA at most on an I/O
       supply pad against 140 mA, 3.2 mA against 49.5 mA on an analog pad)
   * - Scan shift
     - A random pattern shifted through the four chains with ``test_mode`` and
       ``scan_en`` high and all clocks in phase at 25 MHz, compared at
       ``lane_data[3:0]``.
     - every bit returns after exactly the chain's length
     - ``check-scan-shift``
     - run on the top's routed netlist (20:43) and
       ``build/double_column/final.v`` (19:06), passes (1,737, 1,737, 1,737
       and 1,735 flops with lockup latches)
   * - Flat timing
     - The top's netlist after its ECO stage, with every double column's own
       routed netlist and parasitics in place of its timing view, in each mode
       at the slow (setup) and fast (hold) corners.
     - slack >= 0
     - ``check-flat-timing``
     - run on ``build/viburnum/eco.v`` with ``eco.spef`` (20:43) and
       ``build/double_column/final.v`` (19:06), passes (``func`` setup
       +0.826 ns, hold +0.073 ns, ``shift`` setup +3.225 ns, hold +0.073 ns).
       Before the ECO stage, hold failed by 0.502 ns at the four ``scan_in``
       pins

Notes
-----

- The reset check reads every signal of ``clock_reset``, ``spi_slave``,
  ``register_file``, ``config_loader``, ``frame_sequencer``,
  ``end_of_column``, ``drain``, ``lane_serializer``, ``column_arbiter`` and the
  ``buf_full`` flop. The drain's ``read_data`` and ``next_head`` are left out
  because they carry the SRAM's output, which is unknown until the first read.
- The netlists are simulated with the PDK's cell models and no specify blocks.
  The scan chains flushed correctly in the simulator with these models, so no
  delay on ``Q`` was needed.
- A database counts only if it is newer than the level's ``place.def``, and a
  netlist for scan only if it is newer than the chains that the flow wrote.
- An SRAM clock pin is counted late by its internal clock delay, taken as the
  middle of its address pins' setup and hold window in the SRAM's Liberty, at
  the slews of the clock pin and the address pins. This is about 0.55 ns at
  slow and 0.2 ns at fast. Its clock-to-output time is a data delay and is not
  used.
- A double column's clock pin is counted late by the ``max_clock_tree_path``
  of the view that the top was built with.
- Lockup latches stay out of the skew. They open on the other edge and only
  matter in shift mode.
- The I/O current is that of the nine lane pads driving 8 pF at 3.3 V, the
  lanes at 50 MHz and ``lane_clk`` at 100 MHz. Each I/O supply is shown split
  among all its pads and carried by the bottom side's own pads alone (two
  ``IOVDD``, one ``IOVSS`` at 13.2 mA).
- The PDK's pad views (Liberty, LEF, the README, the HTML reports and the PDF
  datasheets) name no DC or electromigration limit for the pad cells. We rate
  each pad where its supply pin meets the bond pad or the core edge, since
  the whole current crosses there: the width of the pin times the lowest
  ``DCCURRENTDENSITY`` among its layers, as if only that layer carried it.
  For the supply pads this is 70 um of Metal2 at 2 mA/um, or 140 mA, and for
  the analog pad's core-side pin 24.77 um of Metal2, or 49.5 mA. The metal
  inside the pad cells is not in the abstract and is not judged, so a kit
  limit, when one is given, replaces these (``--limits FILE``). The case uses
  a made-up table of 5 mA.
