Chip top: hold ECO on the scan inputs
=====================================

Flat timing across the levels (``make check-flat-timing``: the top's routed
netlist with each double column's own routed netlist and parasitics) found a
hold miss that the top's own timing could not see. At the fast corner, in both
modes, each ``scan_in`` pin reached the first flop of its chain inside double
column 0, 2, 4 or 6 too early::

    Startpoint: scan_in[3] (input port clocked by clk_core)
    Endpoint: u_core.g_dc[6].u_double_column/u_column_arbiter.frame_open$_DFF_PN0_
    0.185   data arrival time
    0.687   data required time
    -0.502  slack (VIOLATED)

Cause
-----

The partition's timing views carry no arcs on ``scan_in``, so the top's hold
repair had no hold check at those pins. A zero input delay, the pad and one
buffer inside the partition arrive 0.5 ns before the partition's clock tree
delivers the edge.

Fix
---

A scripted ECO stage on the routed database (``flow/viburnum/eco.tcl``, make
target ``viburnum-eco``) puts three ``sg13g2_dlygate4sd3_1`` in front of each
of the four pins, marked don't-touch, routes the changed nets incrementally and
places fill again. The GDS and the sign-off now take the ECO's database.

.. list-table::
   :header-rows: 1

   * - Flat timing
     - Routed
     - After the ECO
   * - func, slow, setup
     - +0.942 ns
     - +0.942 ns
   * - func, fast, hold
     - -0.502 ns
     - +0.073 ns
   * - shift, slow, setup
     - +4.146 ns
     - +4.146 ns
   * - shift, fast, hold
     - -0.502 ns
     - +0.073 ns

The top's own timing after the ECO reads +0.822 ns of setup and +0.039 ns of
hold, as before it, and the router reports no DRC markers. The ECO ran in 10
seconds. Not yet run on the ECO's database: the sign-off command's DRC, LVS
and IR checks. The lasting fix is scan arcs in the partition's views, so that
the top's hold repair sees these pins.
