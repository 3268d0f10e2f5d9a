Model checking of the frame-ordered merge
=========================================

The drain merges eight hit buffers in frame order, and the end-of-column
logic feeds those buffers across the clock crossing. That protocol is
checked with two Murphi models, run by rumur:

- ``model/merge_messages.m`` is the protocol as messages. It has two double
  columns with their end of column, two buffers with Gray pointers crossing
  both ways, end-of-frame markers, the frame sequencer and the drain, which
  takes one buffer word per step.
- ``model/drain_pipeline.m`` is the drain cycle by cycle, register for
  register as ``rtl/drain.sv`` builds it, fed by the same writers.

``make model`` builds and runs every configuration below in
``build/model/`` and fails if any run ends otherwise than expected or takes
more than five minutes. It is not part of CI.

Rules of the merge
------------------

These rules complete :doc:`interface` (sections Lanes, Buffers and
back-pressure, Resets). They came out of the models and bind the drain and
the end of column.

Frames and headers:

- The drain keeps one current frame F and advances it by exactly one after
  the part of F in the last buffer has ended. It never skips a frame, so every
  frame between two headers gets its own header.
- The header of F is sent when the head of buffer 0 holds a valid word of F
  or of a later frame, and not before. A header therefore always stands for a
  frame that has closed. Without this rule the drain, once done with F, would
  announce F+1 while the shutter may still keep it from opening, and a core
  reset could then renumber the frames under a header already sent.
- When the head of buffer 0 holds a valid word of a later frame at that
  point, the header of F is still sent, the part of F in buffer 0 ends at
  once, and the word stays in the buffer for its own frame.
- After a reset or a buffer hold the drain has no frame. It drops words that
  fail parity at the head of buffer 0, takes F from the first valid word
  there, hit or marker, and then sends the header of F.

Parts of a frame:

- The part of F in a buffer ends at a valid marker of F, which is consumed,
  or at a valid word of a later frame, which is left in the buffer.
- Frame G is later than F when ``(G - F) mod 1024`` lies in 1 to 511. A
  difference of 512 or more counts as an earlier frame.
- A valid word of an earlier frame is dropped. It is not sent and not counted
  in ``PARITY_ERRORS``. A marker of an earlier frame is dropped the same way
  and never ends a part.
- A word that fails either parity bit is dropped and counted wherever it
  stands, including the head of buffer 0 before a header.
- A valid control word of the current frame other than a marker is dropped
  without a count. The end of column never writes one.

End of column:

- The marker of F is written in the slot after ``column_done`` rises. The
  next frame can open in that cycle, but it cannot close before the marker
  is in the buffer, so the first hit of F+1 always follows the marker of F.
- ``hit_ready`` falls early enough that the hit in the column register and
  the marker still fit, so a marker write is never refused.
- After a buffer hold the end of column discards until one cycle after
  ``column_done`` falls. This drops a marker of the old frame that is due in
  exactly that cycle, and every buffer restarts on the same frame.

What a fault costs
------------------

A single lost or corrupted marker of F in buffer b costs no hit in steady
operation. The drain waits at buffer b until the next valid word of that
column, which is a hit or the marker of F+1, and that word ends the part of
F. The hits of F in the buffers after b are sent late, not lost. A corrupted
hit is dropped and counted and costs only itself.

Hits are lost in two cases only:

- A buffer hold loses every word in the buffers and the hits of the frames up
  to the first one that the end of column accepts, as :doc:`interface`
  (section Resets) states.
- If buffer 0 holds no valid word of the first frame G after a hold (column 0
  had no hit in G and its marker failed), the drain starts at G+1. The words
  of G in buffers 1 to 7 are then dropped as earlier words, and G gets no
  header.

The recovery needs room. While the drain waits at buffer b, the later
buffers must take the rest of frame F and every frame until column b writes
a valid word, or their columns stall, no frame opens, column b writes
nothing more, and the readout deadlocks. A fully hit double column writes
``2 x ROWS + 1`` = 33 words per frame, and a buffer takes 252 before
``hit_ready`` falls, so seven full frames fit (231 words). The valid word
that ends the wait comes at the close of the frame after the faulty ones,
which needs the later buffers to hold only the faulty frames. The drain can
therefore wait through seven consecutive frames with no valid word in one
buffer. A buffer whose every word fails parity, for example from a stuck
SRAM bit, stops the readout for good, and ``buf_full`` stays high.

The same count bounds the frame window. The sequencer can run ahead of the
drain by at most the frames that one buffer holds, 252 markers of empty
frames, which is well inside the 511 that the 10-bit comparison allows. The
drain itself can be one frame ahead of the sequencer, after it has finished
F and before F+1 opens.

Message model
-------------

The writers, the buffers and the drain take their steps in any order, so
every delay between them, and through each synchronizer, is covered. Frame
numbers are kept relative to the frame opened last, because only their
differences are ever compared. Every buffer slot that holds no word, and
every field that has no meaning in the current state, is undefined, which
keeps the state count down.

What it contains:

- A sequencer that opens a frame when every column is done and closes it at
  any time after that. At the close each column is given 0 to ``HITS`` hits.
- A column per buffer that transfers its hits while ``hit_ready`` is high and
  sets ``column_done`` with the last one, or at once with no hit. Its end of
  column writes the marker in a later step. The writer needs room for the hit
  and its marker before it takes a hit.
- Two-bit Gray write and read pointers (address and wrap bit) of a two-word
  buffer. Each crossing samples at any time, and a bit that changes at that
  moment can come out old or new.
- Faults: a hit or a marker written with bad parity, or a marker never
  written.
- A buffer hold, in two configurations, that empties both sides at once,
  restarts the drain and sends every end of column into its discard state.

What it checks:

- Ownership: a slot is never written while it holds an unread word, and never
  read before it is written. A synchronized pointer never runs ahead of the
  pointer it copies.
- Data: when the part of F in a buffer ends, no valid hit of F is left in
  that buffer or still to come from its column. An earlier word is dropped
  only after a fault, in the first frame after a reset or hold, and only if
  it is older than the first header. Without a fault every buffer restarts on
  the same frame.
- Order: headers come in frame order, every hit is sent under the header of
  its own frame, and the hits of a column come in write order.
- Window: the sequencer never runs further ahead of the drain than the frame
  comparison allows, and the frame that each end of column writes is the one
  the sequencer opened.
- Deadlock: some rule is always enabled, and from every state a header can
  still be reached (a rumur liveness property). With a hold in the run, this
  holds after the hold. The runs without a hold cover the rest.

Drain pipeline model
--------------------

The pipeline model follows ``rtl/drain.sv`` register by register, one rule
firing per readout cycle:

- the phase (start, header, reading), the current frame and buffer,
- per buffer the read pointer of the first word not consumed, and whether the
  SRAM output holds the next word (``fetched``),
- the head register with the first word of the current buffer, loaded from
  an SRAM output one cycle after the read,
- the parity check and the frame comparison on the head, with the same merge
  decision, read enables and rollback as the RTL,
- the output queue to the serializer and its handshake.

The SRAM output keeps its word while the port is idle, as the macro's model
and its no-operation cycle show, and the RTL relies on that. ``word_ready``
is free in every cycle, which covers the serializer's two words in five
cycles. The writers are those of the message model, with the write pointer
crossing one step at a time at any moment and the read pointer seen at once.

It checks the data and order properties of the message model at the
serializer, ownership on every read, the column order within a frame, and
two invariants of the pipeline: the head holds the word at the read pointer
of the current buffer, and a fetched SRAM output holds the word after the
ones already taken. From every state a header can still be reached.

It also checks throughput. While the current buffer holds a hit that can be
sent and the queue is empty, the queue must receive it within three cycles
(the SRAM read, the head register and the queue register). A run with a
bound of two fails, so three is reached and is the real bound.

Results
-------

Each run was compiled with ``-O2 -mcx16``. Runs that must pass are checked
with four threads. Runs that must fail are checked with one, so that they
stop at the same shortest counterexample every time. With four threads
``pipeline_any_marker`` once stopped first at a part that ended before all
its hits were sent, which is also a fault of that broken drain but not the
one expected. ``make model`` took 6 min 50 s to 7 min 25 s in all with the
buffer mask runs below, including the compiles, and the times vary by about a quarter
with the load on the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time
     - Result
   * - ``messages``
     - 2 hits per frame, no fault
     - 52,986
     - 2 s
     - pass
   * - ``messages_faults``
     - 1 hit, one fault
     - 111,388
     - 3 s
     - pass
   * - ``messages_hold``
     - 2 hits, no fault, one hold
     - 105,997
     - 3 s
     - pass
   * - ``messages_hold_faults``
     - 1 hit, one fault, one hold
     - 223,584
     - 5 s
     - pass
   * - ``pipeline``
     - 2 hits, no fault
     - 2,937,851
     - 56 s
     - pass
   * - ``pipeline_faults``
     - 1 hit, one fault
     - 3,970,914
     - 72 s
     - pass

Runs that must fail, each on a rule broken on purpose:

.. list-table::
   :header-rows: 1

   * - Run
     - Broken rule
     - Failure
   * - ``messages_any_marker``
     - every valid marker ends a part and every valid hit is sent, whatever its
       frame
     - hit sent under the header of another frame, after a lost marker
   * - ``messages_binary_pointers``
     - pointers cross in binary
     - synchronized write pointer runs ahead of the buffer
   * - ``messages_no_discard``
     - the end of column keeps writing its frame after a hold
     - buffers restarted on different frames
   * - ``pipeline_any_marker``
     - as in the message model
     - hit sent under the header of another frame
   * - ``pipeline_no_rollback``
     - a part that ends at a later word keeps the word read behind it
     - SRAM output holds the word after the head
   * - ``pipeline_latency``
     - throughput bound of two cycles
     - serializer left without a word beyond the read latency
   * - ``messages_two_faults``
     - two faults in one run
     - deadlock, see below

What the models leave out
-------------------------

- Two double columns instead of eight. The merge treats every buffer alike,
  and the step from the last buffer back to buffer 0 is in the model.
- Buffers of two words instead of 256. A four-word buffer with two hits per
  frame ran past 10 million states in five minutes without a fault, so it was
  cut. A two-word buffer cannot hold a frame of two hits and a marker while
  the drain waits at a lost marker, so the runs with a fault give each column
  one hit per frame, and the order of hits within a frame is checked only
  without faults.
- One fault per run. Two faults in one buffer deadlock at this depth for the
  room argument above, which the chip meets for up to seven frames.
- Frame numbers modulo 16 instead of 1024, with later frames at a distance
  of 1 to 7. The window check shows that the models never need more.
- Core cycles. ``hit_ready`` is taken as exact, with room for the hit and its
  marker. The register delay of ``hit_ready``, the column register and the
  full level of 252 are derived in :doc:`interface` (section Buffers and
  back-pressure), not model-checked.
- The hold is one step that empties both sides and clears both
  synchronizers. This needs each side's hold to outlast the other side's
  pointer reset by two cycles of its own clock. The 16-cycle reset pulse is
  expected to give that, but it is not checked here. A core reset also
  renumbers frames, which the model does not need because the drain takes
  its frame from the words. The pipeline model starts from reset and has no
  hold.
- In the pipeline model, an output queue of two words instead of four, no
  parity error counter and its Gray crossing, no control word other than a
  marker, and no lane serializer or training words.

Counterexamples and the tests they became
-----------------------------------------

Each counterexample is kept as a test case for the chip testbench. Faults
are made by flipping a parity bit on the SRAM model's data path.

Lost first marker after a hold
   The first message model had no rule for a word of an earlier frame and
   stopped on one. Column 0 had no hit in the first frame G after reset and
   its marker was lost, so the drain took G+1 from buffer 0 and found the
   marker of G at the head of buffer 1. This gave the rule that earlier words
   are dropped, and the loss of G stated above.

   Test: after a readout soft reset, a frame G with no hit in double column 0
   and hits in double columns 1 to 7, with column 0's marker of G corrupted.
   Expect no header of G and none of its hits, ``PARITY_ERRORS`` up by one,
   and every later frame complete and in order.

Header of a frame that has not opened
   The window check first failed because the drain, done with F, had moved
   to F+1 before F+1 opened. A drain that sent its header at that point would
   announce a frame that may never come, which the header rule above avoids.

   Test: one frame with hits, then the shutter held low for 2,000 core
   cycles. Expect the header and hits of that frame, then idle words only,
   and the next header only after the next frame has closed.

Lost marker with too little room
   With two hits per frame in a two-word buffer, a lost marker of column 0
   let column 1 stall on its second hit. No frame could open, column 0 wrote
   nothing more, and the model deadlocked. With one hit per frame, two lost
   markers of column 0 in a row gave the same deadlock, with buffer 1 full of
   the first frame and column 1 unable to finish the second. This gave the
   room argument above.

   Test: at ``ROWS`` = 16, double columns 4 to 7 fully hit for nine frames,
   double column 3 empty, and column 3's markers corrupted in seven
   consecutive frames. Expect every hit of every frame, in order,
   ``PARITY_ERRORS`` up by seven, and the readout going on after the eighth
   frame closes.

Lost marker before a later frame's hits
   The broken drain that ends a part at any marker sent the hits of F+1 under
   the header of F after the marker of F was lost. The pipeline model with no
   rollback showed the other hazard of the same case. The word read behind
   the later word stayed at the SRAM output, so the drain would have taken it
   as the head when it came back and skipped the later word.

   Test: column 2's marker of F corrupted, and column 2 with two hits in F+1
   sent in consecutive cycles, so that both reach the drain while it waits at
   buffer 2. Expect the hits of F from columns 3 to 7 after those of column 2
   and before the header of F+1, and both hits of column 2 after the header
   of F+1, once each and in order.

Does the RTL follow the rules
-----------------------------

``rtl/drain.sv`` and ``rtl/end_of_column.sv`` were read against every rule
above, and the pipeline model is built from the drain as written.

- The drain ends a part at a valid marker of F (``end_marker``) or leaves a
  later word (``leave``, with rollback of the word read behind it). It takes
  later as a difference of 1 to 511, drops earlier words and other control
  words through ``drop_other`` without a count, and drops and counts parity
  failures in every phase.
- The header of F waits for a valid word of F or a later frame at the head of
  buffer 0 (``send_header``), and after a reset or hold the frame comes from
  the first valid word of buffer 0 (``start_frame``). The frame advances by
  one at the end of the last part.
- The end of column writes the marker in the slot after ``column_done``
  rises, leaves its discard state one cycle after ``column_done`` falls, and
  loads its frame number from the sequencer while it discards. The sequencer
  counts its frame number at the same edge, so the number loaded is that of
  the new frame.
- The end of column drops ``hit_ready`` at 252 words, counting the write of
  the same cycle, which leaves room for the hit in flight and the marker.

No departure from the rules was found. The drain's rollback path, the SRAM
output that holds its word while idle, and the output queue are checked only
in the reduced sizes above.

Buffer mask (release 1.3)
-------------------------

Release 1.3 lets the board leave double columns out of the readout with
``BUFFER_MASK`` (:doc:`interface`, section Buffer mask). Both models gain the
applied mask and a dead buffer as constants. With both at 0 they are the
models above, and every earlier run that must pass gives the same state and
rule counts as before.

.. list-table::
   :header-rows: 1

   * - Constant
     - Model
     - Meaning
   * - ``MASK``
     - both
     - applied mask at the start of the run, one bit a buffer
   * - ``HOLD_MASK``
     - message
     - mask that the buffer hold applies
   * - ``DEAD``
     - both
     - buffers whose every word fails parity, one bit a buffer
   * - ``MIDDLE_HITS``
     - both
     - hits per frame of the columns between the first and the last, for
       runs with ``COLUMNS`` = 3

A masked end of column writes no word, and its column still finishes every
frame. The drain skips masked buffers. The lowest-numbered unmasked buffer
takes the place of buffer 0 in the rules above, for the header and for the
first frame after a hold. With every buffer masked the drain never leaves
its start phase. In the message model each side has its own applied copy
(``core_mask``, ``readout_mask``), and the hold loads both.

What we had to decide:

- The start state stands for the state just after a hold that applied
  ``MASK``. ``rst_n`` clears the mask, so on the chip a mask always comes from
  a soft reset.
- A dead read port is modelled at the store, so every word written into a
  dead buffer fails parity. Each word reaches the drain once, so this is the
  same as a failure at the read. Dead words do not count against
  ``FAULTS``, and a masked column is given no fault, since it has no word to
  corrupt.
- With every buffer masked no header is sent, so the liveness property asks
  instead that frames keep opening. This shows that masked columns never
  stop the matrix.
- The pipeline model does not gate the read enables with the mask. It
  asserts instead that a masked buffer is never read, which holds because
  that buffer stays empty.
- With exactly one buffer unmasked, the buffer after the last part is the
  current one. A part that ends at a word of a later frame then keeps that
  word in the head and the word behind it at the SRAM output, with no
  rollback and no head load. The drain must follow this rule, which came
  from a counterexample below.
- A masked buffer between two read ones needs three columns. The runs with
  ``COLUMNS`` = 3 mask the middle one, or the first one with faults.

Runs that must pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time
   * - ``messages_mask_low``
     - 2 hits, buffer 0 masked
     - 3,352
     - < 1 s
   * - ``messages_mask_high``
     - 2 hits, buffer 1 masked
     - 3,352
     - < 1 s
   * - ``messages_mask_middle``
     - 3 columns, 2 hits each, buffer 1 masked
     - 295,954
     - 8 s
   * - ``messages_mask_faults``
     - 3 columns, 1 hit each, one fault, buffer 0 masked
     - 408,728
     - 11 s
   * - ``messages_all_masked``
     - 2 hits, every buffer masked
     - 41
     - < 1 s
   * - ``messages_dead_masked``
     - 2 hits, buffer 0 dead and masked
     - 3,352
     - < 1 s
   * - ``messages_hold_mask``
     - 2 hits, buffer 0 dead, the hold masks it
     - 6,413
     - < 1 s
   * - ``messages_hold_mask_moves``
     - 3 columns, 2 hits each, the hold moves the mask from buffer 1 to
       buffer 0
     - 592,033
     - 18 s
   * - ``pipeline_mask_low``
     - 2 hits, buffer 0 masked
     - 45,822
     - < 1 s
   * - ``pipeline_mask_high``
     - 2 hits, buffer 1 masked
     - 45,822
     - 1 s
   * - ``pipeline_mask_middle``
     - 3 columns, 1 hit each, buffer 1 masked
     - 2,151,290
     - 38 s
   * - ``pipeline_mask_faults``
     - 1 hit, one fault, buffer 0 masked
     - 59,176
     - 1 s
   * - ``pipeline_all_masked``
     - 2 hits, every buffer masked
     - 41
     - < 1 s
   * - ``pipeline_dead_masked``
     - 2 hits, buffer 1 dead and masked
     - 45,822
     - 1 s

Runs that must fail:

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration or broken rule
     - Failure
   * - ``messages_dead``, ``pipeline_dead``
     - a dead buffer with the mask at 0 (buffer 0 and buffer 1)
     - deadlock, as :doc:`interface` states
   * - ``messages_header_on_buffer_0``, ``pipeline_header_on_buffer_0``
     - buffer 0 masked, and the header and the first frame still wait on
       buffer 0
     - deadlock
   * - ``messages_readout_copy_reset``
     - buffer 0 dead, and the hold masks it on the core side while the
       readout copy is cleared by its reset
     - deadlock
   * - ``messages_core_copy_reset``
     - the same with the core copy cleared
     - deadlock
   * - ``pipeline_masked_column_writes``
     - a masked end of column still writes
     - masked buffer read
   * - ``pipeline_reload_on_leave``
     - one buffer unmasked, and a part that ends at a later word reloads the
       head as in release 1.2.1
     - head holds the first word of the current buffer

The dead buffer runs give the case that the mask is for. In the message
model column 1 writes the first of its two hits, which leaves its buffer
below the room for a hit and a marker. Column 0 has no hit, and its marker
fails parity in the dead buffer 0. The drain drops the marker and waits for
a valid word in buffer 0, which never comes. Column 1 cannot take its second
hit, so no frame opens and the model stops. The same buffer masked passes,
and so does the run in which the hold masks it after the readout has
stopped.

The two runs with one copy cleared confirm the dead buffer case of
:doc:`design_review` for release 1.3. With the readout copy at 0 the drain
waits at buffer 0, which the core side no longer writes. With the core copy
at 0 the dead words fill buffer 0, which the drain no longer reads, and
column 0 stops.

What the mask runs leave out:

- The hold is one step that loads both applied copies. The register, its
  synchronizer on ``clk_ro``, the load edge of each copy against its own
  hold and a write that no soft reset follows are left to the testbench and
  the crossing check.
- The pipeline model has no hold, so its mask is fixed for the run. A mask
  changed at a hold is checked in the message model only.
- The three-column runs mask only the middle or the first buffer. The
  pipeline's three-column run has one hit per column and frame, because two
  hits in the outer columns took 183 s for 8.5 million states with an empty
  middle column and ran past five minutes with two hits in it. A masked
  column's hits only delay its ``column_done``, which an empty column can
  raise at any time too, so the drain sees the same cases.
- A dead buffer is never combined with a fault in another buffer.
- ``STATUS``, ``buf_full`` and ``PARITY_ERRORS`` are not modelled. That a
  masked buffer adds nothing to ``PARITY_ERRORS`` follows from the assertion
  that it is never read.

Counterexamples of the mask and their tests
-------------------------------------------

Later word with one buffer unmasked
   Buffer 0 is masked, so buffer 1 alone is read. Frame F has one hit in
   column 1, and column 1's marker of F is lost. Frame F+1 has one hit in
   column 1, followed by its marker. The drain sends the header and the hit
   of F, then reads the hit of F+1 into the head and its marker into the
   SRAM output. The hit of F+1 ends the part of F, and since the next part
   is in the same buffer, a drain that reloads the head as in release 1.2.1
   takes the marker from the SRAM output while the read pointer still
   points at the hit. The hit of F+1 would be skipped, and the head would
   run one word ahead of the read pointer from then on. The rule above
   avoids it.

   Test: ``BUFFER_MASK`` = 0xFE applied by a readout soft reset, a frame F
   with one hit in double column 0 and that column's marker of F corrupted,
   then a frame F+1 with two hits in double column 0 sent in consecutive
   cycles, so that the second is at the SRAM output when the first ends the
   part of F. Expect the header and hit of F, the header of F+1 and both hits
   of F+1 once each and in order, and ``PARITY_ERRORS`` up by one.

Dead buffer, then a mask
   Follows the dead buffer runs. Test: double column 3 dead (every read of
   buffer 3 fails parity) with ``BUFFER_MASK`` = 0, fully hit frames until
   ``buf_full`` stays high and no header follows. Then ``BUFFER_MASK`` =
   0x08 and a readout soft reset. Expect every frame after the hold with its
   header and the hits of double columns 0 to 2 and 4 to 7 in order, none of
   column 3, and ``PARITY_ERRORS`` at 0 from the reset on.

Header from a masked buffer 0
   Test: ``BUFFER_MASK`` = 0x01 applied by a core soft reset, with hits in
   every double column. Expect a header for every frame, taken from buffer 1
   after the hold, and no hit of double column 0.
