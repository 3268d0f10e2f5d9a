Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it and recomputing its budgets. Every fault below was shown with its
failing case and then fixed in the plan, which :doc:`specification` now
states. Rows 1 to 11 come from the first review, rows 12 to 16 from a second
review of the changed plan. Nothing has run yet, so every cover is planned.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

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
     - testbench run full_frame with the worst shutter phase, the goals on
       both figures, setup of the open path at slow
     - planned
   * - 2
     - One hit in one column and a frame closed for a single cycle. The
       column's empty flag was 1 through the open frame, so its marker went
       into the buffer before the hit, and the sequencer reopened on that
       stale flag while pixels still held hits.
     - serious
     - ``column_done`` is set in the column register stage only after the
       column's own close register has seen the close, and clears at the
       next open.
     - testbench run single_cycle_close, with an assertion that no marker of
       a frame precedes a hit of that frame in any buffer
     - planned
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
       after each reset and after an aborted transaction
     - planned
   * - 4
     - A core soft reset cleared its own register and the handshake that set
       it, so the reset started again or came out as a runt pulse.
     - serious
     - The register file and the handshake are on ``rst_n`` only. Each soft
       reset is a 16-cycle pulse from a counter outside the reset it drives.
     - testbench run resets, each soft reset alone in mid-traffic and an
       access in the first cycle after it, with an assertion on the pulse
       length
     - planned
   * - 5
     - A readout soft reset in mid-frame with one column stalled. After the
       flush the stalled column wrote the rest of its frame while the others
       began the next, and that buffer stayed a frame behind for good.
     - serious
     - After a buffer hold each end of column discards hits and writes no
       marker until the next frame opens, and the drain takes the frame
       number from the first word. Row 15 moves the end of the discard.
     - testbench run resets, a readout soft reset while one buffer is full,
       with frame order checked on every later frame
     - planned
   * - 6
     - A parity error in a marker, or a hit whose TOT reads 0. The merge lost
       its place for good, or the drain waited for a marker that never came.
     - serious
     - A buffer's part of frame F ends at a valid marker of F or a valid word
       of a later frame. A word that fails parity is dropped, counted and
       never acted on.
     - Murphi message model with a lost marker, testbench run parity with words
       corrupted on the SRAM model's data path
     - planned
   * - 7
     - A mode-0 read leaves no SPI edge for a handshake between the address
       and the data, so read-back sampled live registers of other domains.
     - serious
     - A read takes two transactions. The request has the core copy the value
       into a holding register, and the next transaction shifts it out.
     - testbench run spi, reading a counter that changes during the read,
       and the sign-off crossings check
     - planned
   * - 8
     - The utilization basis. The sign-off figure at the top counts each
       double column at its full footprint, so 1.90 mm2 over a 1,750 um core
       is 62%, not 56%.
     - serious
     - The 56% is counted flat, from the cells of both levels, the SRAMs and
       the front ends, and measured by a script from both databases before
       the outline is frozen.
     - floorplan check script in CI, die-area goal at RTL freeze
     - planned
   * - 9
     - The lane pads' Liberty allows 2.6 pF at slow, below the 8 pF board
       load, so the electrical check fails on the nine bottom pads.
     - minor
     - The pads' outside pins are listed as macro pins with the board load as
       the reason. 8 pF lies inside their delay tables.
     - sign-off electrical check at the top
     - planned
   * - 10
     - The cell and flop estimates did not add up. The top's units summed to
       4,500, and 20 flops a pixel give about 6,000 clock sinks, not 5,000.
     - minor
     - The top is 4,850 cells and the chip about 32,000, and 6,000 sinks are
       used in the clock and hold budgets.
     - cell count of the first synthesis, hold-buffer area script
     - planned
   * - 11
     - ``bias[2:0]`` entered each double column at its bottom edge, so each
       bias ran about 3 mm beside the core clock trunk from pads above the
       matrix.
     - minor
     - The bias pins are on the double column's top edge, facing the bias
       pads.
     - pin-side check of the floorplan script
     - planned
   * - 12
     - Seven fully hit frames 50 cycles apart, then empty frames every 12
       cycles while the drain is behind. Empty columns wrote their
       end-of-frame markers regardless of back-pressure and overflowed a
       buffer.
     - serious
     - A column with nothing pending sets ``column_done`` only while
       ``hit_ready`` is high, so the marker's room is reserved before the
       next frame can open.
     - testbench run backpressure
     - planned
   * - 13
     - Bump pads centred on the front ends. The pads of neighbouring double
       columns were 5 um apart and off the pixel pitch the sensor follows.
     - serious
     - Each bump pad is centred on its pixel at a uniform pitch, with a
       reserved TopMetal2 link to its front end.
     - double-column floorplan check script
     - planned
   * - 14
     - The front-end abstract left the sensor input's path from the bump pad
       down to the front end open on Metal4, Metal5 and TopMetal1, so signal
       wires or supply stripes could be placed on it.
     - serious
     - Obstructions with spacing at the via stack in the abstract, and the
       supply stripes kept clear of it.
     - abstract and floorplan check scripts
     - planned
   * - 15
     - A buffer hold that ends as frame F closes, with 32 hits pending in
       column 7 and the other columns empty. Column 7's last hit and marker
       of F were written after F+1 opened, so buffer 7 restarted on F and the
       others on F+1.
     - serious
     - The discard after a buffer hold ends one core cycle after the next
       frame opens.
     - testbench run unequal_reset
     - planned
   * - 16
     - The board had no way to find the word phase on the lanes.
     - serious
     - Sixteen training pairs after every readout reset. The five bytes of a
       pair all differ, so only one phase matches.
     - testbench run resets, whose receiver aligns from the pins only
     - planned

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
