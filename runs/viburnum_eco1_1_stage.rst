Chip top: the buffer mask ECO stage
===================================

The buffer mask of release 1.3 is put into the routed top of release 1.2.1 by
a scripted stage (``flow/viburnum_eco1/eco.tcl``) that applies an edit list
from ``scripts/eco_patch.py``. The stage was developed on the release 1.2.1
build's databases (``make signoff`` of 2cb9f6b, kept beside the project),
with 8 threads, and judged by partial sign-off runs (``--only``) of
``viburnum_eco1`` after each change. Seven trial runs decided its form.

Trial runs
----------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run
     - What it had
     - What it showed
   * - 1, cone copy
     - every changed register's whole input logic copied from the patched
       RTL's synthesis, 1,392 cells (72 registers); the drain's buffer order
       computed from the mask in the select path
     - the stage's own timing after routing: setup -2.19 ns at
       ``u_drain.head[18]``, a path of 30 cells from ``readout_mask`` through
       the order logic into the head's select; 88 new cells legalized more
       than 12 rows from their place
   * - 2, order in registers
     - the drain's first, last and following unmasked buffers kept in
       registers that follow the mask
     - setup -0.51 ns (``B_MEN`` of buffer 0); the new crossing timed as a
       clock-to-clock path, because its SDC was read before the patch made
       its registers
   * - 3, rectified from the synthesized netlist
     - the new logic put in at 57 old nets that it replaces, 766 cells, with
       the old netlist taken from synthesis
     - sign-off ``equiv``: 81 registers' next states differ, and a
       combinational loop; net names of the synthesized netlist do not
       always name the same logic in the routed database
   * - 4, rectified from the routed netlist, proved
     - old netlist read from the routed database itself, the edited netlist
       proved equal to the new one by combinational equivalence before it is
       written; reuse of nets that read a new register forbidden
     - ``equiv``, ``rtl``, ``structure``, ``crossings`` pass; ``frozen``
       fails on two start cells that repair moved by one site; ``slack``
       -0.601 ns (``successor[11]`` to ``head[8]``, through the following
       buffer's 8-to-1 select and the single-buffer compare); a leaf clock
       buffer driving 35 registers; the scan enable pad driving 72 new pins
       directly (slew 2.23 ns); an SRAM output at 90 fF
   * - 5, following buffer and single-buffer flag in registers
     - both registers with the reset values of a clear mask; new leaf clock
       buffers, eight registers each; scan enable from the nearest start
       register's leaf; start cells put back before each legalization; one
       routed repair round with slew, load and a 0.3 ns setup margin
     - ``slack`` passes (setup +0.116 ns, hold +0.074 ns), ``clocks`` and
       ``frozen`` pass; ``electrical``: two clock nets above the new leaf
       buffers drive 12 and 9 pins; ``nets_rerouted`` 4,034 against a bound
       of 3,000
   * - 6, clock parent with room
     - each new leaf buffer hangs from the nearest tree net that drives fewer
       than eight pins
     - ``lock``, ``design``, ``size``, ``structure``, ``crossings``,
       ``equiv``, ``electrical``, ``slack`` (setup +0.277 ns, hold
       +0.074 ns), ``frozen``, ``clocks``, ``constrained`` and
       ``exceptions`` pass
   * - 7, the layout checks on run 6's database
     - its GDS
     - ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``,
       ``parasitics``, ``corners``, ``sdc``, ``rtl``, ``power``, ``ir``,
       ``lvs``, ``drc`` and ``levels`` pass (DRC in 1,190 s)

Causes and fixes
----------------

A flat synthesis restructures the logic around a change, so a changed
register's whole input logic is far larger than the change: run 1's copy was
a fifth of the top's own logic. The patch script therefore looks for nets of
the old design that equal a net of the new one when the new registers hold
the values that a clear mask gives them, and drives such a net from the new
logic; what lies behind it stays. Candidates are chosen on random values, with
a third of them mostly 0 and a third mostly 1, so that wide compares come out
true often enough. Random values still let some wrong choices through, so
every edit list is proved, as a whole, equal to the new netlist by
combinational equivalence (ABC's ``cec``) with registers, macros and pads
cut, and the choices ahead of a failing endpoint are dropped until the proof
passes. ``make case-eco1-patch-proof`` shows the proof failing on a list whose
first endpoint reads a wrong net.

Run 3 proved the list against the synthesized netlist, whose net names the
database only partly keeps: repair had buffered and renamed nets, so a net
of the same name fed other loads. From run 4 on the old netlist is the
routed database's own, and the proof holds for what the stage edits. Test
mode and scan enable are held low in the comparison, as in the sign-off's
equivalence check, because the routed netlist has its scan chains.

The select of the drain's head is its critical path. Release 1.2.1 selects
the next buffer as ``current + 1``; runs 1 to 4 added a lookup of the next
unmasked buffer and, for the single-buffer case of the merge model, a compare,
which the sign-off's extraction timed 0.6 ns over the period. Run 5 keeps the
following buffer and the single-buffer flag in registers, so the select is a
choice between two registers as before.

The start's leaf clock buffers drive at most eight registers, the design's
fanout limit. The new registers get leaf buffers of their own from a tree net
with room, at the depth of the registers around them. The sign-off's clock
checks pass. The project's clock report that ran beside run 6 also passed,
but it read ``build/viburnum/eco.def``, the start's DEF, since its path to
the ECO'd DEF was not mended until after the release 1.3 build (788e53d). That
pass therefore did not measure the ECO'd top. The first clock report of an
ECO'd top, that of the release 1.3 build, failed on ``clk_ro`` skew (Release
1.3, Project checks); `Chip top: clocking the ECO's new registers
<viburnum_eco1_2_clocks.rst>`__ gives the cause and the fix.

Figures of run 6's stage
------------------------

The stage's own report, before the sign-off: 997 patch cells (76 registers,
21 substituted nets, 69 endpoints copied whole), ten leaf clock buffers, 1,664
cells added, 924 removed, 2,397 nets routed again, setup +0.127 ns and hold
+0.064 ns with the stage's extraction. The sign-off counted 1,695 cells added
and 4,034 nets rerouted on run 5, and set up +0.277 ns on run 6. The goals
on these figures in the configurations were written after runs 1 to 5, from
the patch's size, and not before the first run; the record says so.
