Chip top: front-end supply joined to its pads
=============================================

``VDDA`` and ``VSSA`` feed the 256 front ends. The double columns carry them on
TopMetal1 stripes along their length, and the top's TopMetal2 straps cross
those stripes between the bump rows. Two ``VDDA`` and two ``VSSA`` pads
(sg13g2_IOPadAnalog) sit on the top edge above the matrix.

Cause
-----

The grid tool joins supply pins of the pads' own kind, but the analog pad
brings its pad out on signal-type pins, ``pad`` and ``padres``, whose
core-side shapes are thin Metal2 and Metal3 strips on the pad's inner edge.
The grid's attempt to reach them had crashed, so the four pads stood apart
from the grid, and the power grid check failed on both rails::

    GRID VDDA FAIL 
    GRID VSSA FAIL 

Fix
---

The power grid script now draws each pad's connection after the grid is
built:

- a Metal2 landing over the ``pad`` pin, in the 20 um between the ring and
  the pad, with a bar to ``padres`` that stays 0.5 um clear of the pad's edge,
- a via stack from Metal2 to TopMetal1 (arrays of 10 cuts, 5 on TopVia1) in
  rows 2 um apart,
- a TopMetal1 strap that passes under the ring's TopMetal2 and ends on the
  top end of the nearest double column stripe of the same net.

The first version put the bar on the pad's edge and the router counted four
shorts against the pad's own metal. With the bar lowered the route is clean.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - power grid, ``VDDA`` and ``VSSA``
     - not connected
     - all shapes connected
   * - router DRC markers
     - 0
     - 0 (4 on the first version)
   * - router's drop estimate on ``VDDA``
     - none
     - 16.3 mV

Not checked
-----------

The grid check warns that each pad's part joins the rest only through the
double columns' pins, which the sign-off may not count. A strap that meets a
top-level ``VDDA`` or ``VSSA`` strap with its own via would remove that. LVS of
the pads' pins has not been run.
