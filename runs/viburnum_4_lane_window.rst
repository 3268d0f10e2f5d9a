Chip top: forwarded clock against the lane window
=================================================

``lane_clk`` is ``clk_ro`` inverted in the serializer and sent out through the
same pad type and load as ``lane_data``. The inverter shares one clock leaf
with the eight lane flops, so both leave the tree together, and a kept chain
of delay cells between the inverter and the ``lane_clk`` pad sets their
offset. The board's window is 4.5 ns of setup and 1.0 ns of hold.

Cause
-----

With both corners loaded in one session the generated clock's latency mixes
them. Hold repair saw ``lane_data[0]`` at -1.017 ns and put three
dlygate4sd3 and a dlygate4sd2 on each lane, against a window that is not
real.

Fix
---

- The nets from the lane flops through the test-mode mux to the pads are
  marked ``dont_touch`` before repair.
- The window is judged by ``scripts/viburnum_lanes.tcl`` with one corner a
  session (``make viburnum-lanes``), which also gives the shift of
  ``lane_clk`` that would centre it.
- The chain length is chosen on extracted wires. The placement estimate put
  the window about 0.5 ns off in the other direction.

.. list-table::
   :header-rows: 1

   * - Chain
     - Wires
     - Slow setup / hold margin (ns)
     - Fast setup / hold margin (ns)
   * - 3 x dlygate4sd3
     - placement estimate
     - 1.633 / -1.066
     - 1.210 / 0.942
   * - 1 x dlygate4sd3
     - placement estimate
     - 1.935 / 0.449
     - 1.175 / 1.607
   * - 1 x dlygate4sd1
     - placement estimate
     - 1.482 / 0.923
     - 0.969 / 1.822
   * - 1 x dlygate4sd1
     - extracted
     - 0.732 / 1.799
     - 0.616 / 2.559
   * - dlygate4sd3 + dlygate4sd1
     - extracted
     - 1.213 / 1.186
     - 0.812 / 2.295

The last row is the chain in the flow. It centres the slow corner. The fast
corner would want another 0.74 ns, which the slow corner cannot give, so its
setup margin is the smallest of the four. In the final layout the lane check
gives::

    LANES route slow setup 0.885 hold 1.246, lane_clk later by 0.180 ns centres the window
    LANES route fast setup 0.707 hold 2.324, lane_clk later by 0.808 ns centres the window

Not checked
-----------

The sign-off's own lane timing (``against = "pin"``) has not been run. The
window at the typical corner was not looked at.
