Port timing: the view's pessimism on all_done
=============================================

On the release 1.2 build the port timing comparison failed at both grades on
one pin alone. With the double column's Liberty view, the top's hold slack at
``all_done`` was 70.1 ps worse than flat at slow and 27.4 ps worse at fast,
over the 10 ps that the comparison allows. The stated cause was the clock
reconvergence credit inside the column, which a view cannot carry. This
record shows it.

Paths
-----

``all_done`` is the AND of the eight ``column_done`` outputs, and it enters
every double column. A path can therefore leave a column on ``column_done``,
cross the top's AND and come back into the same column. In flat timing launch
and capture then share the column's own clock tree, and the timer removes the
derate difference on that shared part. The view ends the column's tree at its
``clk`` pin, so it gets only the credit of the top's tree.

The two runs do not even time the same worst path. With the view, the worst
hold path at ``all_done`` of column 0 runs from column 0 back into itself.
Flat, that path gets 185.1 ps of credit at slow and is no longer the worst;
the worst comes from the neighbouring column, which shares the top's
``columns_0`` and ``columns_1`` buffers (106.9 ps of credit).

Credit and remainder
--------------------

``scripts/port_timing.tcl`` now times each pin check twice, with the timer's
reconvergence credit and with it switched off, and keeps the credit that the
timer reports on each worst path. The gap is the view's slack less the flat
one (negative when the view is pessimistic). Release 1.2 databases, both
grades alike (ps):

.. list-table::
   :header-rows: 1

   * - Pin, check
     - Corner
     - Gap with the credit
     - Credit, flat less view
     - Gap without the credit
   * - column 0 ``all_done``, hold
     - slow
     - -70.1
     - 176.7 - 108.4 = 68.3
     - -1.8
   * - column 0 ``all_done``, hold
     - fast
     - -27.4
     - 76.2 - 50.3 = 25.9
     - -1.5
   * - column 2 ``all_done``, setup
     - slow
     - -36.6
     - 142.9 - 108.7 = 34.2
     - -2.4
   * - column 2 ``all_done``, setup
     - fast
     - -11.8
     - 60.7 - 50.4 = 10.3
     - -1.5

The credit accounts for each gap to within 2.4 ps. Every other pin check
moves by 1.3 ps at most when the credit is switched off, because its
launch and capture share only the top's tree, which the view credits too.
The largest of those gaps, 8.6 ps of setup pessimism on ``hit_tot[3]`` at
slow, is the clock pin's ramp described in "Port timing: hold optimism of the
view on shutter_sync". The view writing is therefore not at fault and the
views were not rewritten.

Fix
---

The comparison judges pessimism on the gap without the credit, and optimism
on the larger of the two gaps, since the worst path can change when the
credit goes. The margins that the integration notes quote come from the same
figure. Each run prints the pin checks whose gap the credit moves by more
than 10 ps, with both credits, and ``summary.csv`` carries both slacks, both
credits and both gaps.

A new case (``make case-port-timing-uncredited``) takes real rows of the
release build, the ``all_done`` checks of columns 0 and 2 and a scan input
with no credit, and makes the scan input's hold 20 ps pessimistic::

    FAIL port timing case: pessimism 20.0 ps (hold, u_core.g_dc[0].u_double_column/scan_in), 1 of 8 pin checks over 10 ps (without the CRPR credit)

Judged the old way, the same rows fail on 70.1 ps at three checks, so the
case tells the two judgements apart. The older cases give their old figures.

Results
-------

``make check-port-timing`` and ``make port-timing-summary`` on the release
1.2 build at both grades (main after the change, build of 4565028):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - pessimism, slow / fast
     - 70.1 / 27.4 (hold, ``all_done``), fail
     - 8.6 / 7.5 without the credit, pass
   * - optimism, slow / fast
     - 6.8 / 5.6, pass
     - 6.8 / 5.6, pass
   * - pin checks over 10 ps, each mode and corner
     - 2 of 560
     - 0 of 560
   * - margins to add with the view, setup and hold
     - 10 ps
     - 10 ps

The ``check-port-timing`` row leaves ``signoff/pending``. The flat runs take
about 145 s a corner, against one to two minutes before. One scratch session
of the timer crashed when the credit was switched off right after a
``report_checks``; the script reports no path before the switch, and all 32
of its runs finished. No flow stage and no sign-off run was needed.
