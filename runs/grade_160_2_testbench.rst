The locked testbench at 160 MHz
===============================

The first whole sign-off runs of the 160 MHz configurations, on the layout
closed with the 160 MHz SDCs (build of 12e53a3), failed two checks that do not
depend on the layout: the gate-level simulations of both levels, in the run
``hold_edge`` from seed 2, and the top's mutant check, whose run without a
mutant failed the workload. Both fail in the locked testbench, which stays as
released, and both are listed in ``signoff/pending``.

hold_edge from seed 2
---------------------

The gate-level check runs every testbench run from three random starts, and
each start also reseeds the testbench. From seed 2, ``hold_edge`` fails at
6.25 ns on the RTL as well as on the synthesized and routed netlists, and
passes at 7.142 ns::

    BENCH FAIL at 33485.375 ns: bench: no readout soft reset seen on the lanes
    BENCH FAIL at 40960.375 ns: bench: no readout soft reset seen on the lanes

The run's last part finds the edge at which a readout soft reset starts by the
lanes falling to 0 at a core edge. A copy of the testbench with prints, built
outside the project, showed the sequence at 6.25 ns:

- The first attempt arms at 27,779 ns. The lanes carry a zero byte from the
  readout edge at 27,796 ns, and the soft reset starts at 27,803 ns, so the
  lanes do not change and the reset is not seen. The testbench expects this
  and tries again.
- Each retry opens its frame 82 ns after the previous attempt's reset, while
  the buffer hold of that reset lasts 125 ns. As specified (Specification,
  Clocks and resets), every end of column discards the frame that opens
  during a hold, so the retry's hits never reach the lanes, and the lanes are
  idle when the next attempt arms. All four attempts fail, and so do the four
  of the second part.

The design and the reference model agree throughout: the scoreboard matches
all 14 frames and 344 hits of the run. At 7.142 ns the first attempt sees its
reset, so the retries are never needed. The miss lies in the testbench's
retry, which does not wait for the hold to end.

The mutant check's workload
---------------------------

The mutant check reads the RTL through its own synthesis front end, and its
run without a mutant must pass every testbench run. At 6.25 ns its workload
run gives::

    BENCH FAIL at 66754.125 ns: 2.501 readout cycles per word, more than 2.5
    NOTE at 66754.125 ns: throughput window: frames 2 to 49, 1 idle words inside

In that netlist the front ends' instance names have lost their hierarchy, so
the testbench places the front ends by their hits ("256 front ends have no
place in their names and are placed by their hits"), and the hit pattern of
the workload changes. The same binary gives 2.500 with no idle word at
7.142 ns, and the RTL gives 2.500 at 6.25 ns. A copy of the lane monitor with
prints showed that the one idle word follows the header of frame 2
immediately (slot 348 after the header in slot 347), where the throughput
window opens and the buffers are not yet ahead of the drain. No idle word
falls later in the window.

The mutants of the top were therefore not judged at 160 MHz. The same RTL
passes the top's mutant check at 140 MHz, and the double column's mutant check
passes at 160 MHz.

What stands
-----------

- ``double_column_160:gatesim:*/test=hold_edge`` and
  ``viburnum_160:gatesim:*/test=hold_edge`` in ``signoff/pending``. Every other
  gate-level run passes at 6.25 ns, and all pass at 7.142 ns.
- ``viburnum_160:mutants`` in ``signoff/pending``.
- The testbench's own figures at 6.25 ns are those of 140 MHz: 38 dead and 37
  fill cycles, and 2.5 readout cycles per word.
