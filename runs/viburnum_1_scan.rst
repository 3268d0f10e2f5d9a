Chip top: scan chains through the double columns
================================================

The top has four chains. Chain k enters at ``scan_in[k]``, runs through double
columns 2k and 2k+1 (stitched in the RTL), then through a share of the top's
flops, and leaves through the serializer's test-mode input of
``lane_data[k]``. The top's 1,154 flops take their scan twins at the end of
the floorplan, before the power grid, and are stitched by location after the
first global placement. The chain order is written to
``build/viburnum/scan_chains.txt`` (chain, position, instance, kind, clock)
for the scan shift simulation.

Order and lockup latches
------------------------

- A flop in channel k joins chain k. The remaining flops (control region,
  drain, serializer) are dealt out from left to right to even the lengths.
- Within a chain the flops run by clock: core clock first, as the double
  columns, then ``spi_sclk``, then ``clk_ro``, which ends next to the lane
  pads. Each domain is ordered by nearest neighbour from the previous element.
- An sg13g2_dllrq_1 with ``RESET_B`` on its own tie-high cell, open while the
  launching clock is low, sits at each change of clock.
- A synchronizer's first stage is always followed by its second stage, so no
  chain ends on a first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top flops
     - Lockup latches
     - Flops with both double columns (724 each)
     - Last flop
   * - 0
     - 289
     - 2
     - 1,737
     - ``u_drain.g_buffer[0].read_pointer[8]``
   * - 1
     - 289
     - 2
     - 1,737
     - ``u_drain.u_write_pointer_sync.q[22]``
   * - 2
     - 289
     - 1
     - 1,737
     - ``u_drain.g_buffer[5].read_pointer[0]``
   * - 3
     - 287
     - 1
     - 1,735
     - ``u_drain.read_pointer_gray[54]``

The functional constraints hold ``scan_en`` at 0, which keeps repair off its
net, so the case is lifted while the design rules are repaired. The tree has
210 buffers, 1,170 sinks and at most 8 loads a net.

Constraint changes
------------------

The first stitched placement showed a ``clk_ro`` setup miss of -0.27 ns at
40 ns, from a lockup latch on the core clock into the first readout flop's
``SCD``. In functional mode ``scan_en`` is 0 and that crossing carries
nothing, so the functional constraints bound it like the other crossings
(``set_max_delay`` with ``-ignore_clock_latency`` and a hold false path from
``u_scan_lockup_*``). In shift mode the three clocks are timed as one and the
latches are timed normally.

Both modes are timed in the layout from the clock tree on, with shift-mode
scenes of their own, so hold repair also sees the chains.

Not checked
-----------

The scan shift simulation through the chains has not been run. Chains are
about 1,736 flops, not the planned 1,500, because the double column came out
at 724 flops.
