Chip top: scan arcs in the partition's views, bare bias nets and bump keep-outs
================================================================================

The partition's timing views were written with a false path from ``scan_en``
and ``scan_in``, so the top's own timing and hold repair never saw the path
from each ``scan_in`` pad into its first double column, nor the hop from one
column's ``scan_out`` to the next one's ``scan_in``. Only flat timing found
the miss, and a fixed ECO of three ``dlygate4sd3`` a pin mended it
(``runs/viburnum_9_scan_in_hold_eco.rst``). The same review found that repair
had buffered two of the three analog bias nets, and that the top's TopMetal2
fill lay inside every reserved sensor bump pad.

Changes
-------

- The views are written from the functional constraints with ``scan_en``
  free and no false path, one corner a session as before, so ``scan_in``,
  ``scan_en`` and ``scan_out`` keep the arcs of their registers. The top's
  hold repair at the tree and at global route now meets the scan paths and
  puts two delay cells in front of the first double column of each chain.
- The ECO stage reads the routed database's parasitics and repairs only what
  is left: a setup miss, or hold under 20 ps. On this database it found
  setup +0.748 ns and hold +0.020 ns and had no work.
- The bias nets are closed to repair from the floorplan on. Antenna diodes
  still hang on them. The floorplan check fails unless each bias net runs
  bare from its pad to all eight double columns.
- The double column's stream marks its TopMetal2 blockages (the 32 bump pads
  and 32 links) with the kit's TopMetal2 no-fill layer, and the top's fill
  keeps out of them. ``make check-bump-keepout`` counts the 512 areas in the
  chip's GDS and fails on fill inside.
- Flat timing read each double column's SPEF under its instance path, which
  loses the wires of the column's port nets (7.1 fF on ``config_shift``, for
  example). ``scripts/stitch_spef.py`` now joins each port net to its top
  net in one SPEF of the chip, which flat timing reads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 60c1ab6)
     - After
   * - ECO stage
     - 12 delay cells, fixed, on the four ``scan_in`` pins
     - no work
   * - buffers on the bias nets
     - 3 or 4 on ``bias[0]`` and on ``bias[2]``
     - none
   * - TopMetal2 fill inside the bump reservations
     - about 124 um2 in each of 256 pads
     - none, 512 areas kept
   * - top wire length (sign-off)
     - 821,469 um
     - 804,705 um
   * - flat timing, func, setup at slow
     - +0.826 ns (parasitics of the port nets lost)
     - +0.754 ns (stitched SPEF)
   * - flat timing, hold at fast, both modes
     - +0.073 ns
     - +0.015 ns, ``scan_in[2]`` into double column 4
   * - top sign-off, hold at fast
     - +0.119 ns
     - +0.039 ns, ``scan_in[2]`` into double column 4
   * - top sign-off, setup
     - +0.713 ns
     - +0.754 ns

The "after" figures are those of the release build (Release 1.0), a clean
checkout of commit 5358340 built with ``make signoff THREADS=8``; the flow
gave the same stage figures on the working build before it. The hold margin on
the scan inputs is now what the top's repair leaves above its margin, seen
through the view and the sign-off's own libraries and parasitics.
``scan_in[2]`` and ``scan_in[3]`` (+0.039 and +0.055 ns) are the only
paths under 0.12 ns in the top's sign-off.

Port timing against flat timing
-------------------------------

``make check-port-timing`` (on the release build) times the top twice, once with the partition's
views and once flat with the stitched SPEF, and compares the worst setup and
hold slack through each of the 35 signal pins of the eight double columns,
in both modes at slow and fast (560 pin checks a case).

.. list-table::
   :header-rows: 1

   * - Case
     - Worst gap
     - Pin checks over 10 ps
   * - func, fast
     - 43.1 ps
     - 14
   * - shift, fast
     - 43.2 ps
     - 14
   * - func, slow
     - 113.4 ps
     - 142
   * - shift, slow
     - 113.3 ps
     - 142

At the fast corner every pin agrees within 8 ps except two:

- ``all_done`` (up to 43 ps, view pessimistic). Its worst path leaves a double
  column through ``column_done`` and comes back into the same column. Flat
  timing credits the clock reconvergence pessimism of that column's own tree
  (0.196 ns against 0.108 ns at slow); the view cannot.
- ``config_shift`` (up to 43 ps, in both directions, on paths with more than
  1.4 ns of slack). It feeds the configuration clock gate. The view counts the
  whole internal port net, coupling included, into the pin's capacitance
  (9.4 fF), while flat timing sees less of it, so the top's net to the pin is
  up to 8 fF heavier in the view.

At slow, the view's output arcs come out 7 to 20 ps slower than flat timing
and its input constraints 5 to 20 ps tighter, besides the two pins above.
That is the interpolation of the view's tables at the slow corner's larger
slews. The scan pins agree within 6 ps at fast, where their hold binds.

The criterion of 10 ps at every pin is therefore not met. The gaps are
limits of the timing view, not misses: flat timing, which has neither limit,
passes in both modes. They are listed as open in the README.
