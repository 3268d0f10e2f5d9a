Testbench with the PDK's SRAM model
===================================

The chip testbench, the gate-level runs and coverage all use the project's own
model of RM_IHPSG13_2P_256x32_c2_bm_bist (``tb/sram_model.sv``). The
testbench was run once with the PDK's behavioural model of the macro in its
place, the macro's file and ``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v``
from ``libs.ref/sg13g2_sram/verilog`` of ihp-sg13g2 0.3.0, built with
``BENCH_SRAM=pdk`` (``tb/sram_pdk_wrapper.sv``). The kit's model holds the
words and drives the read data. The wrapper keeps the write log and puts the
damage of the ``parity`` and ``merge`` runs onto ``B_DOUT``. The RTL is that
of commit 862dc1b, unchanged since the freeze, and every run used seed 1 and
a build folder of its own with ``THREADS=4`` (2026-12-20, 23:05 to
23:25).

Every run passes with the PDK's model, in the simulator and in Verilator, and
``make bench-random BENCH_SRAM=pdk`` passes all 48 runs from three random
start states and all ones. Within each simulator the logs of the two models
are identical line for line, apart from the wrapper's own notes at the end
and Verilator's wall times. The figures are the same::

    FIGURE rows 16
    FIGURE frame_fill_cycles 37
    FIGURE frame_dead_cycles 38
    FIGURE readout_cycles_per_word 2.500

Runs
----

Wall time of each run in seconds, on a machine shared with the main flow
runs, so the times vary by about a third from one pass to the next. The
simulator's times are those of a second pass, with its compile cache warm.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Simulator, project model
     - Simulator, PDK model
     - Verilator, project model
     - Verilator, PDK model
   * - ``workload``
     - 60 us
     - 3.2
     - 2.3
     - 0.6
     - 0.6
   * - ``full_frame``
     - 25 us
     - 1.3
     - 1.1
     - 0.3
     - 0.2
   * - ``resets_core``
     - 42 us
     - 1.9
     - 1.9
     - 0.4
     - 0.3
   * - ``resets_readout``
     - 28 us
     - 1.4
     - 1.2
     - 0.3
     - 0.2
   * - ``back_pressure``
     - 134 us
     - 5.3
     - 3.4
     - 1.4
     - 1.4
   * - ``spi``
     - 92 us
     - 3.4
     - 2.9
     - 0.9
     - 0.9
   * - ``config``
     - 256 us
     - 6.6
     - 6.5
     - 1.8
     - 2.7
   * - ``counters``
     - 142 us
     - 5.6
     - 4.0
     - 1.4
     - 1.5
   * - ``single_hit``
     - 8 us
     - 0.6
     - 0.3
     - 0.1
     - 0.1
   * - ``parity``
     - 20 us
     - 0.9
     - 0.6
     - 0.2
     - 0.2
   * - ``hold_edge``
     - 38 us
     - 1.4
     - 1.9
     - 0.4
     - 0.5
   * - ``merge``
     - 84 us
     - 3.6
     - 3.2
     - 1.0
     - 1.2
   * - all twelve, with the build
     - \-
     - 35 (pass)
     - 29 (pass)
     - 139 (pass), build 130
     - 147 (pass), build 136

Both simulators run the PDK's model correctly. The simulator is the one that
``make bench`` uses, and Verilator is the one that sign-off builds the
testbench with, so the model was run in both.

The kit's files are compiled with ``FUNCTIONAL`` defined. All twelve were
also run without it, so with the kit's specify block (1 ns setup and hold
checks, 1 ns from clock to ``DOUT``). All twelve pass in both simulators. In
the simulator the block's hold checks fail throughout every run, on
``A_ADDR``, ``A_DIN`` and ``B_ADDR`` and on the falling ``A_MEN``, ``A_WEN``,
``B_MEN`` and ``B_REN``, because the RTL's registers change the macro's
inputs in the time step of the clock edge. The
kit's model connects no notifier to its memory, so the failed checks change
nothing, and the real hold at these pins is timed from the Liberty. Verilator
ignores the block's checks and delays.

Two broken variants, each run once in the simulator, show that the read data
and the damage really come through the new path:

- the kit's core reading the neighbouring word on port B: ``single_hit`` and
  ``workload`` fail 1,300 and 5,276 checks, the first being ``buf_full is
  unknown after reset``, as unwritten words reach the drain's pointers;
- the wrapper without the damage on ``B_DOUT``: ``parity`` fails 16 checks,
  because the hits meant to be dropped reach the lanes, and ``merge`` fails
  24 (``PARITY_ERRORS reads 0, expected 1 to 1``).

Comparison of the two models
----------------------------

Both models are written the same way. A port with ``MEN`` and ``WEN`` high
writes the word merged under its bit mask. With ``REN`` high as well, the
written word also goes to ``DOUT`` (write-through). A read loads ``DOUT``
from the array, and ``DOUT`` keeps its word in every other cycle. Each port
takes its BIST pins when its ``BIST_EN`` is high. Neither looks at ``A_DLY``
or ``B_DLY``, and both start with the array and ``DOUT`` unknown.

The only difference is the kit's specify block, which is compiled unless
``FUNCTIONAL`` is defined. The project's model has no timing. Two limits are
common to both:

- Neither handles a read and a write of one word close together, which the
  datasheet leaves undefined. Both give the old word when the two edges fall
  in one time step and the new word when the write comes first.
- An unknown ``BIST_EN`` merges the functional and BIST pins, where the
  macro would do one or the other. The design ties the BIST enables to 0.

Nothing here is a difference that the design depends on, so there is nothing
to change in the RTL. What the design relies on is now a table in the
Viburnum-ROC specification (Hit buffer SRAM).

The wrapper measures how close the two ports come to one word. Over all
runs, in both simulators and from the random start states, a word was read
at the earliest 20.001 ns after its write (``config``, Verilator), just over
the two readout periods of the pointer synchronizer, and written again at the
earliest 95.785 ns after its last read (``resets_readout``, buffer 3), when a
full buffer takes the word that the drain has just freed::

    NOTE at 256345.541 ns: hit buffer 0: closest read after a write of the word 20.001 ns, closest write after a read 250567.063 ns
    NOTE at 27508.719 ns: hit buffer 3: closest read after a write of the word 23.401 ns, closest write after a read 95.785 ns

What was not run
----------------

- The gate-level runs, coverage and mutants, which keep the project's model.
- The kit's model with SDF timing.
- The BIST pins and a change of ``BIST_EN``, which the design ties off.
- A real collision of the two ports, which neither model can show.
- The project's model from random start states in this pass.
