Testbench revision 2: the 160 MHz misses and the TOT survivor
==============================================================

Release 1.2 left the 160 MHz grade open on two defects of the locked chip
testbench (The locked testbench at 160 MHz), and its release runs let the
double column's ``tot_release`` mutant survive, because they count only the
locked testbench. This revision fixes the three in the testbench. It is
staged in ``tb/next/`` (``viburnum_tb.sv`` alone changed), and ``tb/`` stays
as the lock holds it. The staging configurations ``signoff/next/next_*.toml``
run it through the function checks at both levels and both grades, on the
release 1.2 netlists. These runs are evidence for the lock, not sign-off.

hold_edge: the retry waits for the hold
---------------------------------------

Cause. At 6.25 ns from seed 2 the first attempt of ``hold_end_frame`` met a
zero byte on the lanes, so the reset's fall was not seen. Each retry opened
its frame 82 ns after the previous attempt's readout soft reset, while that
reset's buffer hold lasted 125 ns, so every retry's frame was discarded, as
specified, and the lanes stayed idle at the next attempt.

Fix. A retry starts only after the previous attempt's hold has surely
ended: the request's capture, the 16-cycle pulse, two ``clk_ro`` edges and
two edges of the slower clock (Specification, Clocks and resets), 23 core
edges at 6.25 ns and 22 at 7.142 ns. Each attempt's frame has hits in double
columns 1 to 7 with a TOA of 16 or more, so no pair of its words holds a zero
byte, and the write goes out once that frame's header has passed and only
while the lanes carry a non-zero word. The note gives the attempt at which
the reset was seen.

The frames one edge before the hold end (lost) and one edge after (whole)
stay, with the check of the open edge against the computed edge. A frame
that opens on the edge where the hold ends is added and must arrive whole,
since the end of column sees the hold low only at the next edge. Without it
a design whose hold ends one edge late passes, because both old frames
behave the same there. ``check_hold_frames`` names the frame at fault.

Before (release 1.2 gate-level run, RTL the same)::

    BENCH FAIL at 33485.375 ns: bench: no readout soft reset seen on the lanes
    BENCH FAIL at 40960.375 ns: bench: no readout soft reset seen on the lanes

After, seed 2 at 6.25 ns (RTL, synthesized and routed netlists alike)::

    NOTE at 28704.125 ns: readout soft reset at edge 4515, seen at attempt 1, hold ends at edge 4534, frame 27 opens at edge 4533
    NOTE at 31429.125 ns: readout soft reset at edge 4949, seen at attempt 1, hold ends at edge 4969, frame 30 opens at edge 4969
    NOTE at 34785.375 ns: readout soft reset at edge 5486, seen at attempt 1, hold ends at edge 5505, frame 33 opens at edge 5506
    BENCH PASS

On the RTL, seeds 1 to 20 of ``hold_edge`` pass at 7.142 ns and at 6.25 ns,
each with the reset seen at the first attempt for all three frames (short
runs of the sign-off's Verilator build). No real run needed a retry, so the
retry was run from a scratch copy whose first attempt never arms: with the
wait every frame is seen at attempt 2 and the run passes at both clocks;
without it the run fails at both clocks with the old message.

Copies of the design whose core-side hold ends one core edge late or one
edge early (``make case-hold-edge-late_end``, ``case-hold-edge-early_end``,
sed scripts under ``tests/cases/hold_edge/``) fail at both clocks in the
simulator and in Verilator::

    BENCH FAIL at 40821.407 ns: frame 30 opened on the edge at which the hold ended and did not reach the lanes whole
    BENCH FAIL at 42021.263 ns: frame 27 opened one edge before the hold ended and reached the lanes

(7.142 ns; at 6.25 ns the same lines at 39779.125 and 41079.125 ns.)

The workload's window: the traffic left the drain waiting
---------------------------------------------------------

Question. At 6.25 ns, on the netlist that the mutant check reads, one idle
word followed the header of frame 2, where the throughput window opened
(2.501 readout cycles per word against 2.5). In that netlist the front ends'
instance names are lost, so the testbench places them by their hits in
frames 0 and 1, and frame 2 is the workload's first frame.

The buffers' state, from a traced copy of the mutant check's bench and of
the RTL with placement by hits (both give 2.501 at the same times; times in
ns, the drain's values as held before each ``clk_ro`` edge)::

    7516.370 R buf 7 addr 33 frame 1            last read; nothing written or read until 9634
    9634.375 W buf 0..7 addr 34 frame 2         first frame-2 word in any buffer
    9646.370 PTRS b0 34/34 ... b7 34/34         nothing readable yet
    9656.370 PTRS b0 35/34 ...; R buf 0 addr 34 first word past the synchronizer
    9676.370 DRAIN phase HEADER head_valid 1
    9686.370 DRAIN phase READING queue 1        header taken by the serializer
    9696.370 SER pair {header, idle} loaded     slots 347 and 348
    9741.370 SLOT 347 10020 / SLOT 348 00000

All eight buffers were empty from 7,516 ns until the first word of frame 2
was written at 9,634 ns. From the edge at which that word passed the pointer
synchronizer, the drain moved at every cycle (read, head register, header,
hit). For slot 348 to carry a hit, a word of frame 2 had to be written by
about 9,626 ns, 8 ns before the first one was. When the pair was loaded, 55 hits had become
readable, for about 40 ns, which is less than the drain's own latency from a
buffer to the lanes. No buffer held a word that the drain could have put into
slot 348, so the drain did not idle with data waiting: the traffic left it
waiting, and the RTL is unchanged. The specification gives the link rate
while the buffers are never empty.

Fix. The window opens at the header of the third workload frame, which is
frame 2 on the RTL and at gate level and frame 4 where placement uses frames
0 and 1, and the two frames before it carry 64 hits, the top of the
workload's range. ``check_window_start`` asserts the premise: when the lane
monitor decodes the window's header, every buffer must hold its part of the
window's first frame, marker included, written at least two readout periods
(the pointer synchronizer) before the header's pair went out. It reads only
the SRAM model's write log and the lane monitor. The figure, its bound of
2.5, the window's end and the idle count are unchanged, and no idle word is
excused.

The premise check on the old workload (scratch copy, mutant check's netlist,
6.25 ns) fails where the figure did::

    BENCH FAIL at 9741.370 ns: throughput window opens at frame 2 before the buffers are ahead: 6 of 8 buffers hold the frame past the pointer synchronizer, 55 hits readable

On the RTL with placement by hits at 7.142 ns the old workload gave 2.500,
and the premise check still fails there (7 of 8 buffers). The old pass at
7.142 ns rested on the clock phase.

TOT after a pulse that outlasts the TOA range
---------------------------------------------

The release runs count only the locked testbench, in which no run gives a
pixel a pulse that outlasts the TOA range followed by a second pulse in the
same frame. The mutant that inverts ``~disc_sync`` in ``tot_release``
(mutant 27 of the double column's draw) survived them. The ``counters`` run
now sets the TOT divider to 5 (one tick every 32 core cycles), gives every
pixel a first pulse of 8 to 11 ticks plus one edge, longer than the TOA
range, and a second pulse of 2 ticks in the same frame, and restores
``CONTROL``. ``check_long_pulses`` requires 256 hits, each with TOA 255 and
TOT equal to the first pulse's ticks plus one (Interface, Frames: once the
discriminator falls, TOT stops for that hit). The mutant's failing line::

    long pulse frame 13: hit dc 0 px 6 toa 255 tot 13, expected toa 255 tot 11

``make case-next-tot-release`` puts that fault into every pixel, without the
assertions, and the run fails the same way.

The simulator's clock at 6.25 ns
--------------------------------

In the project's simulator (``make bench``, ``make bench-next``),
``full_frame`` failed at 6.25 ns with ``fill time 38 cycles, specified 37``,
with the locked testbench as well, while Verilator gave 37. The kit's cell
models set ``timescale 1ns/10ps``, the testbench follows them in the file
list with no directive of its own, and the simulator carries the directive
on, so the half period of 3.125 ns was rounded to 3.13 ns. Over the 36
cycles to the frame's last write that adds 0.36 ns, and the measure, which
divides the time by the nominal period, counted one cycle more. The edges
themselves are the same in both simulators (shutter synchronizer low at the
10th rise, close at the columns at the 11th, the last hit 36 edges after the
fall's edge, the marker at 37). At 7.142 ns the rounding went the other way
(7.14 ns), where the worst phase still gave 37.

The staged file now sets ``timescale 1ns/1ps``. All twelve runs pass at both
clocks in both simulators, Verilator's logs are unchanged, and a design copy
that writes the buffer one cycle late still fails ``full_frame`` with a fill
of 38 at all three phases in both.

Changed parts
-------------

Only ``tb/next/viburnum_tb.sv`` differs from the locked testbench: 197 lines
added and 20 removed (``git diff --no-index --stat``).

.. list-table::
   :header-rows: 1

   * - Part
     - Change
   * - ``test_workload``
     - window from the third workload frame's header; 64 hits in the two
       frames before it
   * - ``check_window_start`` (new)
     - fails unless every buffer holds the window's first frame past the
       pointer synchronizer when its header goes out
   * - ``hold_end_frame``
     - takes an offset of -1, 0 or +1 edges; retries wait for the hold; hits
       without zero bytes; armed only on a non-zero word after the header;
       attempt in the note
   * - ``hold_edges_after_pulse`` (new)
     - the hold's length from the stated cycle counts
   * - ``check_hold_frames`` (new)
     - names the hold frame that was lost or kept wrongly
   * - ``test_counters``
     - long pulses with a second pulse in the same frame
   * - ``check_long_pulses`` (new)
     - the long pulses' TOA and TOT on the lanes
   * - file head
     - ``timescale 1ns/1ps``

No check was removed and no bound was moved. The removed lines are the
window's fixed start, the hold frames' ``after_end`` flag (now the offset),
the retry loop's old waits and the notes that changed their text.
``tests/bench/bench.mk`` gains ``bench-next``, which runs the staged bench in
the simulator, and the three failing cases above.

Staging runs
------------

Each staging configuration ran ``--only lock,design,bench,coverage,gatesim,mutants``
with 6 threads and its own ``--out`` on the release 1.2 netlists (the build of
4565028), from commit 02a2da8. The lock check passed on the same tree, with
``tb/`` equal to the lock.

.. list-table::
   :header-rows: 1

   * - Configuration
     - lock
     - design
     - bench
     - coverage
     - gatesim
     - mutants
     - Verdict
   * - ``next_double_column``
     - pass
     - pass, 14
     - pass, 15
     - pass, 100% lines and branches
     - pass, 24 of 24
     - pass
     - ``SIGNOFF PARTIAL``, 6 passed
   * - ``next_double_column_160``
     - pass
     - pass, 14
     - pass, 15
     - pass, 100% lines and branches
     - pass, 24 of 24
     - pass
     - ``SIGNOFF PARTIAL``, 6 passed
   * - ``next_viburnum``
     - pass
     - pass, 14
     - pass, 17
     - pass, 100% lines and branches
     - pass, 24 of 24
     - pass
     - ``SIGNOFF PARTIAL``, 6 passed
   * - ``next_viburnum_160``
     - pass
     - pass, 14
     - pass, 17
     - pass, 100% lines and branches
     - pass, 24 of 24
     - pass
     - ``SIGNOFF PARTIAL``, 6 passed

The log of ``next_viburnum_160``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        17 of 17 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  gatesim      24 of 24 items passed, 258 s
    PASS  mutants      2 of 2 items passed, 564 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    figures: bench_readout_cycles_per_word=2.5 bench_rows=16 bench_frame_fill_cycles=37 bench_frame_dead_cycles=38
    SIGNOFF PARTIAL next_viburnum_160 (not signed off): 6 passed; ...

``PARTIAL`` is the verdict of any run with ``--only``. The gate-level check
runs every run on the synthesized and the routed netlist from three random
starts and from all ones, so ``hold_edge`` passed from seed 2 on both
netlists at both grades and levels.

Mutant scores (caught of drawn; the draw is the same in the whole runs, the
release runs and the staging runs):

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2 whole runs, 140 MHz
     - Release 1.2 release runs (locked testbench alone)
     - Staging, 140 MHz
     - Staging, 160 MHz
     - Staging, testbench alone
   * - double column, all
     - 30 of 30
     - 29 of 30 (``tot_release`` survives)
     - 30 of 30
     - 30 of 30
     - 30 of 30
   * - double column, control
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 19 of 20
   * - top, all
     - 30 of 30
     - 29 of 30 (``tot_release`` survives)
     - 30 of 30
     - 30 of 30
     - 30 of 30
   * - top, control
     - 20 of 20
     - 19 of 20 (``tot_release`` survives)
     - 20 of 20
     - 20 of 20
     - 20 of 20

The last column is the sign-off's own note on each staging run ("by the
design's own bench alone, which is what binds at a release"), the same at
both grades. A release run refuses ``--only``, so none was run with the
revision. The double column's control survivor is the first stage of a
pixel's discriminator synchronizer without its reset, as before (Testbench
notes, Mutants). The top's mutant check at 160 MHz, which failed its run
without a mutant in release 1.2, passes.

The workload, figure and idle words in the throughput window:

.. list-table::
   :header-rows: 1

   * - Netlist
     - 7.142 ns
     - 6.25 ns
   * - RTL (bench check)
     - 2.500, 0 idle, frames 2 to 47
     - 2.500, 0 idle, frames 2 to 47
   * - top's mutant check, no mutant (front ends placed by their hits)
     - 2.500, 0 idle, frames 4 to 49
     - 2.500, 0 idle, frames 4 to 49
   * - double column's mutant check, no mutant
     - 2.500, 0 idle, frames 2 to 47
     - 2.500, 0 idle, frames 2 to 47
   * - synthesized and routed netlists, four starts each, both levels
     - 2.500, 0 idle in all 16 runs
     - 2.500, 0 idle in all 16 runs

Every window opened with its first frame complete in every buffer, between
2.4 and 2.9 us before the header (the premise check's notes).

What was not run
----------------

- No whole run and no release run of the staging configurations: a release
  runs every check and refuses ``--only``. The layout checks do not read the
  testbench.
- The RTL's 20-seed runs of ``hold_edge`` and the late and early copies ran
  in Verilator before the file gained its timescale line, which leaves
  Verilator's logs unchanged; the late and early cases and the TOT case ran
  again in the simulator with it.
- The staged testbench's runs in the project's simulator differ from
  Verilator's in their random stimulus, and by one core edge in the open of
  frame 0 in ``resets_core`` and the readout reset's edge in ``hold_edge``
  (4514 against 4515). All runs pass in both. These edges are counted from
  time zero, after random traffic: in the project's simulator alone, at
  6.25 ns, seeds 2, 3 and 5 put the readout reset at edges 4515, 4512 and
  4509 and open ``resets_core``'s frame 0 at 31,941.625, 31,947.875 and
  31,954.125 ns, while the figures that the runs check stay put (frame 0
  opens 25 core edges after the 24th SPI edge in each). So the offsets follow
  the random stream, which the two simulators draw differently from one
  seed; the two streams themselves were not compared draw by draw. Command:
  ``make bench-next NEXT_RUNS="hold_edge resets_core" NEXT_PERIODS=6.25
  BENCH_SEED=N``.
- The twelve runs took 24.3 to 35.3 s of wall time in the staging bench
  checks on a loaded machine, against 32.2 s in release 1.2's, close to the
  40 s that the sign-off asks the runs to stay under.
