Port timing: hold optimism of the view on shutter_sync
=======================================================

The port timing comparison of the release 1.1 build found the double column's
timing view optimistic for hold on ``shutter_sync`` by up to 64.8 ps at slow
and 21.8 ps at fast, and the integration notes asked for hold margins of 65 ps
and 25 ps when the top is timed with the view. The gap grew along the chain of
four sg13g2_buf_1 that carries ``shutter_sync`` from the sequencer's
synchronizer to the columns: 10.9 ps at double columns 0 and 1, 22.6 ps at 2,
40 ps at 3 and 4 and 64.8 ps at 5 to 7 (slow). The setup check of the same pins
was pessimistic by up to 82.9 ps.

Paths
-----

The worst hold path runs from ``u_core.u_frame_sequencer.u_shutter_sync`` to
``u_column_arbiter.frame_open`` of double column 6. Timed with the view, at
slow:

.. code-block:: text

     6    0.1045    0.5384    0.5505    3.8308 v fanout5217/X (sg13g2_buf_1)
                    0.5387    0.0109    3.8417 v u_core.g_dc[6].u_double_column/shutter_sync (double_column)
                    0.1439    0.0060    0.9785 ^ u_core.g_dc[6].u_double_column/clk (double_column)
                              0.2981    1.2921   library hold time
                                        2.5496   slack (MET)

and flat, with the SPEF of the release build:

.. code-block:: text

     6    0.0990    0.5108    0.5274    3.7667 v fanout5217/X (sg13g2_buf_1)
                    0.5111    0.0103    3.7770 v u_core.g_dc[6].u_double_column/input503/A (sg13g2_buf_1)
                    0.0311    0.0000    4.1340 v u_core.g_dc[6].u_double_column/u_column_arbiter.frame_open$_DFF_PN0_/D (sg13g2_sdfrbpq_2)
                    0.0814    0.0007    1.8513 ^ u_core.g_dc[6].u_double_column/u_column_arbiter.frame_open$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
                             -0.2176    1.6492   library hold time
                                        2.4848   slack (MET)

Of the 64.8 ps, 64.7 ps lie before the pin: every buffer of the chain was
faster in the flat run, because its net carried less capacitance (0.0990
against 0.1045 pF on the last one). The rest cancels. The hold arc of the view
matches the double column timed alone at the view run's slews (0.1439 ns at
``clk``, 0.5387 ns at ``shutter_sync``): 0.8787 ns of clock latency less
0.2176 ns of library hold less 0.3624 ns of data delay gives 0.2987 ns,
against 0.2981 ns in the view's table. Both levels apply derates of 0.95 and
1.05. At fast the same split holds (1.5816 against 1.5567 ns at the pin,
0.1466 against 0.1474 ns for the arc).

Diagnosis
---------

The view's pin capacitance for ``shutter_sync`` is 9.13 fF at slow: the port
net's 6.84 fF in the double column's SPEF and 2.29 fF of the input buffer's
pin. The timer counted only 5.02 fF of that net in the stitched SPEF. It
grounds a coupling capacitor only at a node whose own net is the net being
read, and a cell pin inside an instance belongs to the instance's port net,
not to the top net that the stitched file joins it to. So the 1.82 fF of
coupling listed at ``input503:A`` was dropped for each column. The same loss
hit every port net with a coupling at a pin inside the column. It mattered
most on ``shutter_sync`` because weak buffers drive its long nets.

The view writing was not at fault, so ``flow/double_column/views.tcl`` is
unchanged. ``scripts/stitch_spef.py`` now writes the couplings at the pins of
a port net as ground capacitors at those pins. This matches what the timer
makes of every other coupling. A new case (``make case-stitch-spef-coupling``)
stitches a block whose output buffer has a coupling at its pin. It fails with
the old script and passes with the new one.

Results
-------

The release 1.1 databases and views, compared in both modes at both corners,
against the SPEF stitched before and after the change (view less flat, in
ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build
     - Stitching corrected
   * - ``shutter_sync`` hold, slow / fast
     - +64.8 / +21.8
     - -5.6 / -4.9
   * - ``shutter_sync`` setup, slow / fast
     - -82.9 / -32.0
     - +3.3 / +2.9
   * - largest optimism, setup, slow / fast
     - +1.4 / +2.5
     - +5.0 / +4.1
   * - largest optimism, hold, slow / fast
     - +64.8 / +21.8
     - +4.7 / +3.9
   * - largest pessimism, slow / fast (setup on ``all_done``)
     - -131.1 / -58.4
     - -101.8 / -46.6
   * - pin checks over 10 ps, optimistic, each mode, slow / fast
     - 85 / 13
     - 0 / 0
   * - pin checks over 10 ps, pessimistic, each mode, slow / fast
     - 135 and 132 / 34
     - 2 / 2 (``all_done``)
   * - margin to add with the view, setup / hold, slow
     - 5 / 65
     - 5 / 5
   * - margin to add with the view, setup / hold, fast
     - 5 / 25
     - 5 / 5
   * - flat timing, hold at fast, ``func`` and ``shift`` (ns)
     - +0.032
     - +0.039
   * - flat timing, setup at slow, ``func`` / ``shift`` (ns)
     - +1.078 / +3.471
     - +1.078 / +3.471

The remaining gaps of about 5 ps have the same sign at every pin. The view
applies the top's slew at ``clk`` as an ideal ramp ahead of the column's own
wire, so the column's first clock buffer sees 0.156 ns of slew in the view
against 0.147 ns flat, and the column's clock reaches its registers about
5 ps later in the view. The comparison still fails, on the pessimism of
``all_done`` alone (101.8 ps in setup and 54.6 ps in hold at slow), whose
paths leave a column and come back into it without the column's clock
reconvergence credit.

What was run
------------

- ``scripts/stitch_spef.py`` on the top's ``eco.spef`` and the double
  column's ``final.spef`` of the release build, into a scratch folder.
- ``scripts/port_timing.tcl`` with views and flat, in ``func`` and ``shift``
  at slow and fast, and ``scripts/port_timing_compare.py`` on the eight CSVs,
  into a scratch folder. The view CSVs were identical to the release build's.
- ``scripts/flat_timing.tcl`` in both modes at both corners with the new SPEF.
- The timer on the chip (views and flat, slow and fast) and on the double
  column alone at the view run's slews, for the paths above.
- ``make case-stitch-spef-coupling`` with the old and the new script, and
  ``make case-stitch-spef``.

No flow stage ran, and the views were not rewritten. The build's own
``checks/flat/chip.spef`` and port timing results are still those of the
release build until ``make check-port-timing`` runs there again. The other
cases of ``make check-cases`` and the sign-off command were not run.
