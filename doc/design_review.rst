Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it and recomputing its budgets. Every fault below was shown with its
failing case and then fixed in the plan, which :doc:`specification` now
states. Rows 1 to 11 come from the first review and rows 12 to 16 from a
second review of the changed plan. Rows 17 to 20 are later changes of the
architecture that runs forced, written in the same form, each with the case
that failed at the old value. Rows 21 to 23 are faults that a review of the
signed layout found, fixed in the flow. Row 24 is the RTL change of release
1.1, rows 25 to 29 the findings of the review of release 1.0, and rows 30 and
31 faults that the work on release 1.1 found in the project's own checks.
Row 32 is a finding of the review of release 1.1, and rows 33 to 36 what the
160 MHz grade of release 1.2 found. Rows 37 to 39 are the fixes of the
testbench's second revision, which release 1.2.1 adopts. Rows 40 to 42 come
from the review of the plan of release 1.3, the buffer mask ECO.

The status gives the result of the run that covers the row. The testbench
runs named below are those of the chip testbench. They ran, and passed, in
the whole sign-off run of the double column on 2026-12-20
(``build/signoff/double_column/report.json``), on the RTL and on the
synthesized and routed netlists of the partition from four start states, and
again in both whole sign-off runs of the release build of commit 5358340,
which passed (Release 1.0, ``runs/release_1_0.rst``). The chip testbench's
second revision ran, and passed, in the four whole runs and the four release
runs of the release build of commit 2cb9f6b (Release 1.2.1).

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 27 17 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A fully hit frame at ``ROWS`` = 16 with the shutter raised at once.
       The budget counted only the fill, and reopening needed the column state
       to reach the sequencer and an open broadcast to come back, so the
       first new hit came at cycle 39 to 41 instead of 38.
     - serious
     - Close and open registers in every double column. ``column_done`` is
       set with the last transfer, and the AND of the eight reaches the open
       registers in one cycle. Dead time 2 x ``ROWS`` + 6, fill
       2 x ``ROWS`` + 5, markers written while the next frame is open.
     - testbench run full_frame at three shutter phases, the goals on both
       figures, setup of the open loop at slow
     - pass: 38 cycles dead and 37 fill, and both goals pass in the top's
       sign-off. The loop's ends inside the partition have 0.297 and 0.567 ns
       of setup slack, and flat timing across the levels passes at +0.826 ns
       (it reports the worst path, not this loop alone).
   * - 2
     - One hit in one column and a frame closed for a single cycle. The
       column's empty flag was 1 through the open frame, so its marker went
       into the buffer before the hit, and the sequencer reopened on that
       stale flag while pixels still held hits.
     - serious
     - ``column_done`` is set in the column register stage only after the
       column's own close register has seen the close, and clears at the
       next open.
     - testbench run single_hit, and the check on every buffer write that a
       frame's hits come before its marker
     - pass
   * - 3
     - The first SPI access after a reset. A synchronizer on the SPI reset
       lost the first two bits, and with no edge while ``spi_cs_n`` was high
       the bit counter never realigned, so every later access was two bits
       off.
     - serious
     - ``spi_cs_n`` high or ``rst_n`` low clears the bit counter and shift
       register asynchronously. The clear is released without a synchronizer
       and checked as recovery.
     - testbench run spi, with a write and read-back in the first transaction
       after each reset and after an aborted transaction, and the recovery
       check at the top
     - pass in the testbench, and the top's sign-off passes its recovery and
       crossings checks.
   * - 4
     - A core soft reset cleared its own register and the handshake that set
       it, so the reset started again or came out as a runt pulse.
     - serious
     - The register file and the handshake are on ``rst_n`` only. Each soft
       reset is a 16-cycle pulse from a counter outside the reset it drives.
     - testbench runs resets_core and resets_readout, each soft reset alone
       in mid-traffic with accesses in the first cycles after it, and checks
       on the timing that the 16-cycle pulse gives
     - pass
   * - 5
     - A readout soft reset in mid-frame with one column stalled. After the
       flush the stalled column wrote the rest of its frame while the others
       began the next, and that buffer stayed a frame behind for good.
     - serious
     - After a buffer hold each end of column discards hits and writes no
       marker until the next frame opens, and the drain takes the frame
       number from the first word. Row 15 moves the end of the discard.
     - testbench run resets_readout, a readout soft reset while buffer 3 is
       full, with frame order checked on every later frame
     - pass
   * - 6
     - A parity error in a marker, or a hit whose TOT reads 0. The merge lost
       its place for good, or the drain waited for a marker that never came.
     - serious
     - A buffer's part of frame F ends at a valid marker of F or a valid word
       of a later frame. A word that fails parity is dropped, counted and
       never acted on.
     - message model with one fault, with and without a hold, and testbench
       run parity with words damaged on the SRAM model's read path
     - pass in both models (:doc:`model_checking`, Results) and in the
       testbench. The models' counterexamples are not yet part of a sign-off
       run.
   * - 7
     - A mode-0 read leaves no SPI edge for a handshake between the address
       and the data, so read-back sampled live registers of other domains.
     - serious
     - A read takes two transactions. The request has the core copy the value
       into a holding register, and the next transaction shifts it out.
     - testbench run spi, reading ``FRAME`` while it counts, and the
       sign-off crossings check
     - pass in the testbench and in the crossings check of both levels.
   * - 8
     - The utilization basis. The sign-off figure at the top counts each
       double column at its full footprint, so 1.90 mm2 over a 1,750 um core
       is 62%, not 56%.
     - serious
     - The 56% is counted flat, from the cells of both levels, the SRAMs and
       the front ends, and measured by a script from both databases before
       the outline is frozen.
     - flat utilization check, floorplan check in CI, die-area goal at RTL
       freeze
     - pass: the check failed at 59.0% on the 1,750 um core and passes at
       57.0% on the enlarged one (row 19). The die-area goal holds 2,525 x
       2,525 um at the top and 168 x 846.72 um at the partition since RTL
       freeze, and passes in both sign-off runs.
   * - 9
     - The lane pads' Liberty allows 2.6 pF at slow, below the 8 pF board
       load, so the electrical check fails on the nine bottom pads.
     - minor
     - The pads' outside pins are listed as macro pins with the board load as
       the reason. 8 pF lies inside their delay tables.
     - sign-off electrical check at the top
     - pass: 19 of 19 items in the top's whole run of the release build
   * - 10
     - The cell and flop estimates did not add up. The top's units summed to
       4,500, and 20 flops a pixel give about 6,000 clock sinks, not 5,000.
     - minor
     - The top is 4,850 cells and the chip about 32,000, and 6,000 sinks are
       used in the clock and hold budgets.
     - cell count of the first synthesis, hold-buffer check
     - pass: 30,618 cells and 6,946 flops (First synthesis and the choice of
       ROWS). Hold and delay cells take 3.70% of the top's cell area and
       0.05% of the partition's in the release build.
   * - 11
     - ``bias[2:0]`` entered each double column at its bottom edge, so each
       bias ran about 3 mm beside the core clock trunk from pads above the
       matrix.
     - minor
     - The bias pins are on the double column's top edge, facing the bias
       pads.
     - pin-side check of the floorplan script
     - pass (double column floorplan check, 2026-12-20 15:35)
   * - 12
     - Seven fully hit frames 50 cycles apart, then empty frames every 12
       cycles while the drain is behind. Empty columns wrote their
       end-of-frame markers regardless of back-pressure and overflowed a
       buffer.
     - serious
     - A column with nothing pending sets ``column_done`` only while
       ``hit_ready`` is high, so the marker's room is reserved before the
       next frame can open.
     - testbench run back_pressure
     - pass
   * - 13
     - Bump pads centred on the front ends. The pads of neighbouring double
       columns were 5 um apart and off the pixel pitch the sensor follows.
     - serious
     - Each bump pad is centred on its pixel at a uniform pitch, with a
       reserved TopMetal2 link to its front end.
     - double column floorplan check
     - pass: 32 pads of 20 um at the 84 x 52.92 um pitch, each linked
       (floorplan check, 2026-12-20 15:35). The 512 reserved pad and link
       areas are free of fill in the chip's GDS (bump keep-out check,
       release build).
   * - 14
     - The front-end abstract left the sensor input's path from the bump pad
       down to the front end open on Metal4, Metal5 and TopMetal1, so signal
       wires or supply stripes could be placed on it.
     - serious
     - Obstructions with spacing at the via stack in the abstract, and the
       supply stripes kept clear of it.
     - abstract and floorplan checks, and the sign-off macros check
     - pass: stripes clear of the via stacks (floorplan check), and the
       abstract matches its LEF (whole sign-off run)
   * - 15
     - A buffer hold that ends as frame F closes, with 32 hits pending in
       column 7 and the other columns empty. Column 7's last hit and marker
       of F were written after F+1 opened, so buffer 7 restarted on F and the
       others on F+1.
     - serious
     - The discard after a buffer hold ends one core cycle after the next
       frame opens.
     - testbench run hold_edge, with the end of the hold moved across the
       frame's close
     - pass
   * - 16
     - The board had no way to find the word phase on the lanes.
     - serious
     - Sixteen training pairs after every readout reset. The five bytes of a
       pair all differ, so only one phase matches.
     - every testbench run, whose lane decoder aligns from the pins only and
       checks the 16 pairs after every readout reset
     - pass
   * - 17
     - The pixel pitch at the plan's 75 to 80 um. The synthesized double
       column is 56,210 um2, the scan flops add 10,500 um2 and placement
       brings it to 69,140 um2. At 78 um the strip is 106 um wide and those
       cells fill 81% of its rows, against the 70% that it was sized for.
     - serious
     - Pixel pitch 84 x 52.92 um, the double column 168 x 846.72 um and the
       matrix 1,344 um wide, from the placed area at 70% of the strip. The
       bump pads follow at 84 um.
     - double column floorplan check, and the layout and whole sign-off runs
       of the double column
     - pass: 72.7% of the strip's rows placed, routed with no violation,
       every check of the whole sign-off run passed except the figure record
   * - 18
     - The SRAM channels at the plan's 40 um. The first global route of the
       top put 5% of the die over capacity, up to 216% at the channel mouths
       under the band, where 550 nets crossed 664 tracks. With no reserve at
       all 915 gcell edges still overflowed, so the channel itself was too
       narrow.
     - serious
     - Channels of 64 um, a pair pitch of 343.94 um and an SRAM row of
       1,370 um. Global routing keeps a tenth of Metal2 and no other
       reserve.
     - Chip top: SRAM channels widened to 64 um for global routing, and the
       routed top
     - pass: no gcell edge over its physical tracks and no router violation,
       on the first routed top and on the rerun at the enlarged core
   * - 19
     - The plan's core of 1,750 x 1,750 um. The measured design gave 58.1%
       flat at placement and 59.0% routed, outside 56 +- 2%, because a double
       column with its front ends is 109,140 um2 instead of 102,800 and the
       top gained scan flops and SRAM tie cells.
     - serious
     - Core of 3,714 sites by 472 rows, 1,782.72 x 1,784.16 um, sized from
       the placed figure at 56%, and a die of 2,525 um.
     - flat utilization check, floorplan check in CI
     - pass: 57.0% on the routed top at the enlarged core, whose GDS passes
       DRC and LVS in the top's whole sign-off run.
   * - 20
     - The forwarded clock delayed by about the plan's 2 ns. Three
       dlygate4sd3 in the ``lane_clk`` path gave -1.066 ns of hold at the
       board at slow on the placement estimate. Hold repair with both corners
       in one session also saw a false -1.017 ns on ``lane_data[0]`` and
       loaded every lane with delay cells.
     - serious
     - The inverter shares the lane flops' clock leaf, and a kept chain of one
       dlygate4sd3 and one dlygate4sd1 sets the offset, chosen on extracted
       wires with one corner a session. The lane nets are kept from repair.
     - lane check on the routed database (Chip top: forwarded clock against
       the lane window), and the sign-off's lane timing at the top
     - pass in the lane check: setup and hold margins of 1.064 and 1.271 ns
       at slow and 0.748 and 2.332 ns at fast on the ECO database of the
       release build. The sign-off's port budgets on the lanes pass in the
       top's whole run.
   * - 21
     - The partition's timing views were written with a false path from
       ``scan_en`` and ``scan_in``. The top's hold repair never saw the path
       from each ``scan_in`` pad into its first double column, and flat
       timing found -0.502 ns there at fast.
     - serious
     - The views keep the scan arcs, and the top's own hold repair meets the
       scan paths. The ECO stage mends only what is left on the routed
       database.
     - top's whole sign-off run, flat timing, port timing comparison
     - pass: +0.039 ns in the top's sign-off and +0.015 ns flat on
       ``scan_in[2]``, and the ECO stage had no work (release build). The
       view and flat timing agree within 6 ps at the scan pins at fast; other
       pins differ by more (open, ``runs/viburnum_11_scan_arcs.rst``).
   * - 22
     - Repair put three or four buffers on ``bias[0]`` and ``bias[2]``
       between the analog pad and the double columns.
     - serious
     - The bias nets are closed to repair from the floorplan on.
     - top floorplan check, which fails on a buffered bias
     - pass: three bare nets, each to eight double columns (release build)
   * - 23
     - The top's TopMetal2 fill lay inside every reserved bump pad, about
       124 um2 of each 400 um2 site.
     - serious
     - The partition's stream marks its reserved pads and links with the
       kit's TopMetal2 no-fill layer.
     - bump keep-out check on the chip's GDS
     - pass: 512 areas, no fill inside (release build)
   * - 24
     - The workload run at typical: the core took 53.0 mW without the pads,
       against a goal of 40 mW. A pixel's hit, TOA and TOT flops took every
       edge of the 140 MHz clock, 2.47 mW of each double column's 5.485 mW,
       but change in only 2.51% of the core cycles.
     - serious
     - One clock gate in every pixel for those 14 flops, open in scan shift
       and in reset, with an enable that covers every cycle in which one of
       them can change. The tree script places each gate at the centre of its
       flops, and the tree builder balances the gated branches.
     - the pixel's two assertions in every testbench run, their two failing
       cases, the power goals of both levels, the clock report's double
       column section, flat timing
     - pass: 2.43 mW a double column and 28.71 mW for the core without the
       pads, skew 0.112 ns inside the double column and 0.429 ns for the
       core, hold +0.194 ns from the synchronizer into the gated flops at
       fast (release 1.1 build)
   * - 25
     - The integration notes left the kit's OpenRCX rules out only because
       they gave 2.2 to 2.8 times the capacitance of the platform's rules,
       which states the size of the question and not its answer.
     - moderate
     - The capacitance per um of canonical wires on Metal2, Metal4 and Metal5
       is computed from the PDK's interconnect stack with stated analytical
       models and compared with both rule sets. The platform's rules lie in
       the models' range; the kit's Metal2 coupling at minimum spacing is
       3.3 times the platform's and 2.9 to 3.6 times the upper bound. The
       platform's rules stay.
     - ``make extraction-compare``, its failing case, the record Extraction
       rules against the interconnect stack
     - pass: platform's rules kept, the integration notes say why
   * - 26
     - The README said that release 1.0 is tagged ``v1.0``, but the
       repository's main branch has no tag.
     - minor
     - Each release is named by its commit in the README's Releases table.
     - README
     - pass
   * - 27
     - Records and notes said "we" for what was run.
     - minor
     - Written impersonally, saying what was run and what it gave.
     - the records, the notes and the specification
     - pass
   * - 28
     - The README's lane row gave the lane check's setup and hold figures
       beside the 4.5 ns and 1.0 ns targets as if they were delays.
     - minor
     - The row says that they are margins over those figures.
     - README
     - pass
   * - 29
     - The port timing comparison gave gaps without a sign, while an
       integrator timing with the view needs to know where the view is
       optimistic.
     - moderate
     - Optimism and pessimism are reported apart, with the largest optimism
       per pin at slow and fast and the margin to add when timing with the
       view.
     - ``make check-port-timing``, ``make port-timing-summary``, their cases
     - pass: on the release 1.2 databases the view is optimistic by at most
       6.8 ps and the notes give margins of 10 ps. The pessimism of
       ``all_done`` is the clock reconvergence credit inside the column, and
       with pessimism judged without it the comparison passes at both grades
       (Port timing: the view's pessimism on all_done)
   * - 30
     - The bench targets read only the log's ``BENCH PASS`` and Verilator's
       error words, so a run in the simulator whose assertions failed, with
       a non-zero exit, still passed.
     - serious
     - The targets read the exit status and the simulator's ``ERROR`` lines.
     - the gate enable cases, which fail through those lines
     - pass
   * - 31
     - The mutant that inverts ``~disc_sync`` in the pixel's ``tot_release``
       survived the chip testbench: mutants run without assertions, and no
       run lets a pulse outlast the TOA range and pulse again in the frame.
     - moderate
     - Directed testbenches of the double column and of the chip give such
       pulses and check TOA and TOT, at the column register and on the lanes.
       The chip testbench is locked and stays as released.
     - both levels' mutant checks with the directed benches as extra benches,
       and their failing cases
     - pass in the whole runs with the extra benches (30 of 30 at both
       levels); at a release, where only the chip testbench counts, the
       mutant survived within the bars up to release 1.2 (Release 1.1,
       Mutants); since release 1.2.1 the chip testbench's own ``counters``
       run catches it (row 39)
   * - 32
     - The release 1.1 hand-off manifest named its commit with two modified
       paths, the renewed record and a test case, so the set did not name a
       state that anyone can check out.
     - moderate
     - The record of the release build is committed in the release checkout
       first, and the hand-off is built from that commit.
     - ``make handoff`` in the release checkout, whose manifest gives the
       work tree
     - pass: the release 1.2 hand-off names 20faea3 with a clean work tree
       (Release 1.2, Hand-off)
   * - 33
     - A 160 MHz configuration that reads the 140 MHz design description runs
       the testbench, the gate-level runs and the power workload at 7.142 ns,
       because the sign-off gives the bench the period of the description's
       first clock. The first bench run of the grade did so and passed.
     - serious
     - Each grade has its own design description, written from the 140 MHz
       one with only the core clock changed, and a check holds it to its
       source.
     - the clock items of the grade runs' bench check ("the runs applied
       6.25 ns"), ``make check-grade-sdc`` and its cases
     - pass
   * - 34
     - ``check-port-timing`` passed through a pipe that kept only ``grep``'s
       exit status, so a failed comparison left the target passing.
     - moderate
     - The target exits with the comparison's status, and ``make signoff``
       runs it at both grades.
     - ``make check-port-timing`` at both grades
     - pass: the target failed on the pessimism of ``all_done`` in the
       release 1.2 build, and passes at both grades since that is judged
       without the reconvergence credit
   * - 35
     - From seed 2, the testbench run ``hold_edge`` misses its own readout
       soft reset at 6.25 ns: the lanes carry a zero byte at the reset, and
       each retry opens its frame inside the buffer hold, whose frame is
       discarded, so the lanes stay idle.
     - moderate
     - None in the design, whose behaviour the reference model matches. The
       testbench's second revision fixes the retry (row 37).
     - the gate-level checks of both 160 MHz configurations
     - pass: the gate-level checks of ``double_column_160`` and
       ``viburnum_160`` pass 24 of 24 in the whole and release runs of
       release 1.2.1, and the row is off ``signoff/pending`` (Release
       1.2.1)
   * - 36
     - The top's mutant check at 6.25 ns fails its run without a mutant: with
       the front ends placed by their hits, one idle slot follows the header
       where the workload's throughput window opens (2.501 readout cycles per
       word).
     - moderate
     - None in the design. The same RTL passes the check at 140 MHz, and the
       double column's passes at 160 MHz. The testbench's second revision
       moves the window (row 38).
     - the top's mutant check at 160 MHz
     - pass: the top's mutant check at 160 MHz passes in the whole and
       release runs of release 1.2.1, 2.500 readout cycles per word, and the
       row is off ``signoff/pending`` (Release 1.2.1)
   * - 37
     - The retry of ``hold_edge`` (row 35) does not wait for the previous
       attempt's buffer hold, so from seed 2 at 6.25 ns every retry's frame
       opens inside the hold and is discarded.
     - moderate
     - In the adopted testbench a retry starts once the hold has ended, from
       the stated cycle counts, and the reset is written only while the lanes
       carry a non-zero word. A frame that opens on the hold's last edge is
       added, which a design whose hold ends one edge late fails.
     - the bench and gate-level checks of the release 1.2.1 build at both
       levels and grades, ``make bench`` at 7.142 and 6.25 ns, ``make
       case-hold-edge-late_end`` and ``case-hold-edge-early_end``
     - pass: ``hold_edge`` passes in the bench and gate-level checks of
       all eight runs of release 1.2.1 and in ``make bench`` at both periods;
       both cases fail at both periods in ``make check-cases`` of that build
       and in CI
   * - 38
     - The workload's throughput window (row 36) opens on empty buffers where
       the front ends are placed by their hits: the drain's first pair after
       the header holds an idle word. The traced run shows no word of the
       frame past the pointer synchronizer in time for that slot, so the
       traffic, not the drain, left the idle word.
     - moderate
     - In the adopted testbench the window opens at the third workload frame,
       after two frames of 64 hits, and the run fails when the window opens
       before every buffer holds its first frame past the synchronizer.
     - the bench, gate-level and mutant checks of the release 1.2.1 build at
       both grades; the premise check on the old workload fails (Testbench
       revision 2)
     - pass: 2.500 readout cycles per word with no idle word in the window
       at both grades, in the whole and release runs of release 1.2.1 and on
       the mutant check's netlists
   * - 39
     - The ``tot_release`` mutants (row 31) survive the release runs, which
       count only the locked testbench: no run of it gives a pulse that
       outlasts the TOA range and a second pulse in the same frame.
     - moderate
     - The adopted ``counters`` run gives every pixel such pulses and checks
       that each hit keeps the first pulse's TOT.
     - the mutant checks of the release runs of the release 1.2.1 build,
       which count the testbench alone, and ``make case-tb-tot-release``
     - pass: 30 of 30 by the chip testbench alone in the release runs of
       release 1.2.1 at both levels and grades; ``make case-tb-tot-release``
       fails as it should
   * - 40
     - Buffer 0 dead, ``BUFFER_MASK`` at 0x01, then a readout soft reset in
       mid-traffic. The readout hold ends two ``clk_ro`` edges after the
       readout reset, which are just the two edges that a synchronizer
       cleared by that reset needs to refill. A readout copy and synchronizer
       on the readout reset therefore leave the hold at 0x00, while the core
       copy takes 0x01. End of column 0 writes nothing, the drain waits at
       buffer 0 for ever, buffers 1 to 7 reach 252 words in the eighth fully
       hit frame and the matrix stops. A core copy that misses its load in a
       core soft reset gives the mirror case: buffer 0 is written but never
       read, fills, and stops column 0.
     - serious
     - The synchronizer and both applied copies are cleared by ``rst_n``
       only. Each copy loads at every edge of its own clock at which its
       side's buffer hold is asserted, whether or not that side is in reset.
     - testbench cases with one buffer dead, a mask applied by a core soft
       reset alone and by a readout soft reset alone, each in mid-traffic,
       with frame order and every header checked afterwards; a fault copy
       whose readout copy takes the readout soft reset, which must fail the
       bench
     - pass: the cases pass in the whole runs and the release runs of both
       ECO configurations in the release 1.3 build (commit fcd3555), on the
       RTL and the netlists; the fault copy fails ``resets_readout`` at both
       grades (``make case-eco1-readout-copy``)
   * - 41
     - A mask written and applied, then ``rst_n``. The plan had ``rst_n``
       apply the mask, but ``rst_n`` clears ``BUFFER_MASK``, so the chip
       reads the dead buffer again and stops within eight fully hit frames.
       The same happens after every power-up.
     - minor
     - ``rst_n`` clears ``BUFFER_MASK`` and both applied copies. A mask is
       applied only by a soft reset and must be applied again after every
       ``rst_n``, as the register table states.
     - testbench case with a mask applied and then ``rst_n``, after which
       ``BUFFER_MASK`` reads 0 and every buffer is read again
     - pass: ``single_hit`` reads ``BUFFER_MASK`` as 0 after ``rst_n`` and
       sees every buffer read, in the same runs; since commit c2a72a6
       ``config`` also applies a mask before a ``rst_n`` pulse in test mode
   * - 42
     - The crossing was named from the core's applied copy. That copy
       changes inside the readout hold on a correct chip, so the planned
       stability assertion failed correct runs, and it never compared the two
       copies, so it missed row 40.
     - minor
     - The crossing runs from the ``BUFFER_MASK`` register into its
       two-stage synchronizer on ``clk_ro``. The testbench checks that once
       both holds have ended, both applied copies act as the register says.
     - sign-off crossings check of the top at both grades; the copies' check
       in every testbench run (every buffer write against the applied mask,
       and at the end of each run equal markers in every unmasked buffer and
       no word left unread), which the fault copy of row 40 fails
     - pass: the ``crossings`` check of both ECO configurations passes (11 of
       11 items) with the crossing listed as a synchroniser from
       ``BUFFER_MASK``; the copies' check passes in every run of the release
       1.3 build and fails on the fault copy of row 40

The first review also recomputed the following and found them sound:

- the pads per side and the supply pad counts,
- the SRAM pairs under two double columns and the vertical stack against the
  core height,
- the word fields and the 10-bit frame number against 256-word buffers,
- the link rate, the lane window with the delayed forwarded clock, and the
  SPI budgets with rising-edge launch,
- the one-cycle column path at the slow corner,
- the insertion and SRAM skew budgets, and column-to-SRAM hold at both
  corners,
- the IR split with the front-end current,
- the limit of ``ROWS`` to 12 or 16.

Runs later changed two of these. The SRAM pairs needed wider channels
(row 18), and the forwarded clock needed far less delay than planned
(row 20).
