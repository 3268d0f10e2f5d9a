Double column: layout sign-off of the final database
====================================================

This run judged the filled layout with the wide-metal keep-outs of the first
DRC run (final.def and final.gds) on the logic, layout, timing and deck checks
that need no chip testbench::

    signoff run signoff/double_column.toml --only size,structure,equiv,rtl,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,drc,lvs --out build/signoff/double_column.layout

All 20 checks passed in 3 min 22 s on 4 threads. DRC ended last, at 199 s::

    PASS  slack        42 of 42 items passed, 27 s
    PASS  lvs          10 of 10 items passed, 72 s
            note: black boxes, not checked inside: pixel_frontend (no transistors drawn)
    PASS  routing      6 of 6 items passed, 92 s
    PASS  drc          3 of 3 items passed, 199 s
            note: density was not checked
    SIGNOFF PARTIAL double_column (not signed off): 20 passed; not run: lock, design, bench,
    coverage, mutants, gatesim, frozen, power, ir, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed database, no GDS (earlier layout run)
     - Final database and GDS
   * - Checks passed
     - 18 (drc and lvs not run)
     - 20
   * - Setup slack (ns)
     - 0.459
     - 0.373
   * - Hold slack (ns)
     - 0.047
     - 0.045
   * - Setup slack in shift mode, slow corner (ns)
     - 0.682
     - 0.682
   * - Clock skew (ns)
     - 0.040
     - 0.032
   * - Placed cells, fill aside
     - 3,595
     - 3,619
   * - Standard-cell area (um2)
     - 71,008
     - 71,213
   * - Signal wire length (um)
     - 164,818
     - 162,551
   * - DRC markers
     - not run
     - 0

The views for the top were written from the same database, one corner a
session, from the constraints without port drivers. The scan inputs, test_pulse
and the biases have no timing arcs in them.

Not run here: lock, design, bench, coverage, mutants, gatesim, power and ir,
which need the chip testbench, and frozen, rebuilt, levels, goals, faults and
record. The kit's density rules were not checked. The front end is a black box
without a layout, so DRC and LVS see only its outline, pins and obstructions.
