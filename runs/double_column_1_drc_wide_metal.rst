Double column: first DRC and LVS of the filled layout
=====================================================

The routed double column was filled with plain fill cells in a new final
stage and streamed to GDS with KLayout, with a stand-in layout of the front end
(outline, labelled pins, obstructions drawn as metal, no devices). The
sign-off's decks were then run alone::

    signoff run signoff/double_column.toml -j 4 --only drc,lvs --out build/signoff/double_column.decks1

LVS passed, with the front end taken as a black box. DRC failed on one rule::

    PASS  lvs          10 of 10 items passed, 92 s
            note: black boxes, not checked inside: pixel_frontend (no transistors drawn)
    FAIL  drc          3 of 4 items passed, 150 s
            fail rule/M2.f: 5 of '5.17. M2.f Min. space of Metal2 lines if, at least one line
            is wider than 5.0 µm and the parallel run is more than 10.0 µm is 0.6 um'
            at (142.83, 820.54) in double_column, (142.83, 496.23) in double_column, ...

Cause
-----

All five markers lie between a vertical Metal2 wire and the inner edge of a
front end (four at x = 143 on the right, one at x = 25 on the left), with the
wire edge 0.34 um from the edge. The front end blocks Metal1 and Metal2 over
its whole 25 x 50 um outline, and the deck treats that drawn obstruction as one
wide line, so M2.f asks for 0.6 um over a parallel run of more than 10 um. The
technology LEF carries the same step (0.60 um at a width of 10 um), but the
router holds macro obstructions to the minimum spacing only. The router's own
check and the sign-off's routing check therefore passed.

Fix
---

The floorplan now adds a routing keep-out of 0.6 um beside every side of a
front-end obstruction on Metal1 to Metal3 that lies on the front end's outline.
Inner sides, such as the Metal3 notch that holds the signal pins, are left
open, so the pins keep their access. The keep-outs are routing blockages of the
database and are not streamed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - DRC markers (M2.f)
     - 5
     - 0
   * - LVS
     - pass
     - pass
   * - Setup slack, worst mode and corner (ns)
     - 0.459
     - 0.373
   * - Hold slack, worst mode and corner (ns)
     - 0.047
     - 0.045
   * - Standard-cell area (um2)
     - 71,008
     - 71,213
   * - Signal wire length (um)
     - 164,818
     - 162,551

The layout was rebuilt from the floorplan, which took under a minute, and DRC
was run again on its own (``--out build/signoff/double_column.drc2``): 3 of 3
items passed in 147 s. Setup slack fell by 86 ps. The placed design reported the
same worst setup slack in both builds (0.427 ns), and the difference first
appeared after the clock tree (0.425 ns before, 0.329 ns after), so it is
taken as a different tree rather than as longer wires at the front ends.

Not checked here: the kit's density rules (the sign-off notes that density was
not checked), and the inside of the front end, which has no layout yet.
