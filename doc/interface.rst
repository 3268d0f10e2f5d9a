Viburnum-ROC interface
======================

Viburnum-ROC reads a 16 x 16 pixel sensor. Every pixel records the first hit of a
frame as a time of arrival (TOA) and a time over threshold (TOT). Frames are
opened and closed by the shutter pin. Hits leave the chip on eight lanes, frame
by frame, behind one header word per frame. The chip is configured and observed
over a mode-0 SPI slave.

This note gives what is seen at the pins and in the registers. All cycle counts
are core clock (``clk_core``) cycles unless another clock is named.

Two revisions of the chip are in use. Release 1.3 adds a buffer mask to
release 1.2.1, so that a double column whose buffer has failed can be left out
of the readout (Buffer mask, below). Software tells the two apart by
``REVISION``. Everything else in this note holds for both, and the places
where release 1.3 differs are marked.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Side
     - Clock
     - Function
   * - ``clk_core``
     - in
     - left
     - own
     - core clock, 140 MHz, or 160 MHz in the faster grade
   * - ``clk_ro``
     - in
     - right
     - own
     - readout clock, 100 MHz
   * - ``spi_sclk``
     - in
     - left
     - own
     - SPI clock, 20 MHz at most, high and low for at least 25 ns each, idle
       low
   * - ``spi_cs_n``
     - in
     - left
     - ``spi_sclk``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - left
     - ``spi_sclk``
     - SPI data in, sampled on the rising edge
   * - ``spi_miso``
     - out
     - left
     - ``spi_sclk``
     - SPI data out, launched on the rising edge
   * - ``rst_n``
     - in
     - left
     - none
     - chip reset, active low, asynchronous
   * - ``shutter``
     - in
     - left
     - none
     - frame shutter, high while the frame is open, asynchronous
   * - ``test_pulse``
     - in
     - left
     - none
     - test charge injection into every unmasked front end, asynchronous
   * - ``lane_data[7:0]``
     - out
     - bottom
     - ``lane_clk``
     - hit lanes, SDR
   * - ``lane_clk``
     - out
     - bottom
     - own
     - forwarded readout clock, ``clk_ro`` inverted
   * - ``buf_full``
     - out
     - right
     - ``clk_core``
     - high while any hit buffer is full
   * - ``scan_en``
     - in
     - right
     - none
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - right
     - none
     - test mode, 0 in functional mode, static
   * - ``scan_in[3:0]``
     - in
     - right
     - shift mode
     - scan chain inputs
   * - ``bias[2:0]``
     - analog
     - top
     - none
     - front-end biases, wired to every front end
   * - ``VDDA``, ``VSSA``
     - supply
     - top
     - none
     - front-end supply, two pads each

In test mode ``lane_data[3:0]`` carry the scan chain outputs and
``lane_data[7:4]`` are 0. The remaining 32 pads are supplies: 10 ``VDD`` and
10 ``VSS`` for the core, 6 ``IOVDD`` and 6 ``IOVSS`` for the pad ring.

Frames
------

The shutter is sampled by a two-flop synchronizer. A frame opens at the first
core edge at which the synchronized shutter is high and every double column
has finished the previous frame. It closes at the edge after the synchronized
shutter is seen low. Frames are numbered from 0 after a core reset and the
number wraps at 1024.

A pixel records at most one hit per frame. A hit is the first synchronized
rising edge of the pixel's discriminator while the frame is open and the
pixel is not masked. At the edge that records the hit, TOA is set to 0 and TOT
to 1. At each later edge while the frame is open, TOA counts up by one and
saturates at 255. So TOA is the number of core edges from the hit edge to the
close edge. TOT counts the ticks of the divided enable while the discriminator
is still high and the frame is open, and saturates at 15. Once the
discriminator falls, TOT stops for that hit. TOT is never 0 for a hit.

A discriminator edge that comes while the frame is closed is not recorded, even
if the discriminator is still high when the frame opens.

After the close each double column sends its pixels' hits, lowest pixel index
first, one per cycle. Frame F+1 can open while the hits of F are still being
written to the buffers and read out.

The worst-case timing with ``ROWS`` pixel rows and the shutter raised again at
once is given below, counted from the shutter's falling edge at the pin and
including one edge for the first synchronizer flop missing it. Without that
miss, as in a simulation without delays, each event comes one edge earlier.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - synchronized shutter low
     - 3
   * - frame closed in every double column
     - 4
   * - last hit of a fully hit double column leaves the column (``2 x ROWS`` transfers)
     - 4 + 2 x ROWS
   * - last hit written to its buffer (fill time)
     - 5 + 2 x ROWS
   * - next frame open
     - 5 + 2 x ROWS
   * - first edge that can record a hit (dead time)
     - 6 + 2 x ROWS

At ``ROWS`` = 16 the fill time is 37 and the dead time 38 core cycles.

Core clock grades
-----------------

The same die is signed off at two core clock grades. Every figure given in
core cycles holds at both, and the times scale with the period:

.. list-table::
   :header-rows: 1

   * - Figure
     - 140 MHz grade
     - 160 MHz grade
   * - core clock period
     - 7.142 ns
     - 6.25 ns
   * - TOA bin
     - 7.142 ns
     - 6.25 ns
   * - TOA range, 256 bins
     - 1.83 us
     - 1.60 us
   * - fill time, 37 cycles
     - 264.3 ns
     - 231.3 ns
   * - dead time, 38 cycles
     - 271.4 ns
     - 237.5 ns
   * - TOT tick at divider ``n``
     - 7.142 x 2^n ns
     - 6.25 x 2^n ns

``clk_ro``, ``spi_sclk``, the lanes and the scan clocks are the same in both
grades, so the readout rate of 2.5 readout cycles per word does not change.

Shutter edges during the dead time have no effect of their own. If the shutter
is low when every double column is done, the chip waits for it to rise. If it
rises and falls again before every double column is done, no frame opens for
that pulse.

Words
-----

Hit word, 20 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [19:17]
     - double column, 0 at the left
   * - [16:12]
     - pixel index in the double column
   * - [11:4]
     - TOA
   * - [3:0]
     - TOT, never 0

The pixel index is ``2 x row + side``, with row 0 at the bottom of the matrix
(next to the buffers) and side 0 for the left pixel column of the double
column. Double column ``d`` holds pixel columns ``2d`` and ``2d + 1``.

A word whose TOT field is 0 is a control word. Its bits [19:16] give the type,
bits [15:4] a payload, and bits [3:0] are 0.

.. list-table::
   :header-rows: 1

   * - Type
     - Word
     - Payload
     - Where
   * - 0
     - idle
     - 0
     - lanes
   * - 1
     - frame header
     - [13:4] frame number, [15:14] 0
     - lanes
   * - 2
     - end-of-frame marker
     - [6:4] double column, [15:7] 0
     - buffers only
   * - 3
     - training word A, ``0x3A5C0``
     - ``0xA5C``
     - lanes
   * - 4
     - training word B, ``0x496F0``
     - ``0x96F``
     - lanes

Types 5 to 15 are not used.

Buffer word, 32 bits, as written into each double column's SRAM:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31]
     - parity of the frame number: bits [31] and [29:20] hold an odd number of ones
   * - [30]
     - parity of the data: bits [30] and [19:0] hold an odd number of ones
   * - [29:20]
     - frame number
   * - [19:0]
     - hit word or end-of-frame marker

Odd parity makes an all-zero word fail, so an SRAM word that was never written
is never taken for a hit.

Lanes
-----

The lanes carry pairs of 20-bit words, one pair every five ``clk_ro`` cycles.
The 40 bits of a pair ``P = {second word, first word}`` are sent a byte a
cycle: in cycle ``c`` of the pair (0 to 4) lane ``l`` carries ``P[8c + l]``.
Each byte is launched by a rising edge of ``clk_ro``. ``lane_clk`` is
``clk_ro`` inverted and delayed, so the board samples ``lane_data`` on the
rising edge of ``lane_clk``, in the middle of the data eye.

The board finds the pair phase from the training pair ``{0x496F0, 0x3A5C0}``.
Its five bytes ``0xC0 0xA5 0x03 0x6F 0x49`` are all different, so exactly one
of the five rotations matches. After every readout reset the chip sends
sixteen training pairs before any other word. While the readout domain is in
reset every lane is 0.

Word order on the lanes, for each frame F in turn:

1. a header of F,
2. the hits of F from double column 0, in the order they left the column,
3. likewise for double columns 1 to 7,
4. then the header of F+1.

Every frame gets a header, with hits or without. Markers are not sent. When no
word is ready the lanes carry idle words. The board therefore sees a frame's
hits only after its header, and a hit word belongs to the frame of the last
header before it.

The header of F is sent once buffer 0 holds a valid word of F or of a later
frame. In release 1.3 the lowest-numbered unmasked buffer takes the place of
buffer 0 here, and a masked buffer has no part in any frame. Frame G is later
than F when (G - F) mod 1024 is 1 to 511. The drain ends a double column's
part of frame F at a valid marker of F, or at a valid word of a later frame,
which stays in the buffer for that frame. A valid word
of an earlier frame is dropped without a count. A buffer word that fails either
parity bit is dropped and counted in ``PARITY_ERRORS``, and its contents are
never used.

In steady running a lost or corrupted marker costs no hit, only delay, because
the next frame's first word ends the part. A frame is lost only when the marker
lost is the first one after a buffer hold. The drain waits for a buffer through
at most 7 consecutive frames with no valid word in it (7 x 33 = 231 words fit
below the full level of 252). A buffer whose every word fails parity, as with a
dead SRAM read port, stops the readout. In release 1.3 that buffer can be
masked.

With the buffers never empty the lanes carry one hit or header per 2.5
``clk_ro`` cycles. This holds while frames carry five hits or more on average.
The drain reads one buffer word per readout cycle, so a frame with W hits needs
at least W + 9 cycles (its header, its hits and eight markers).

Buffers and back-pressure
-------------------------

Each double column has a 256-word buffer. A buffer that holds 252 words or more
is full. A full buffer stops its double column, which sends no hit and finishes
no frame until there is room, so no hit is lost. While a double column is
stopped no new frame can open, and the dead time grows. ``buf_full`` is high
while any buffer is full.

A double column with nothing to send finishes a frame only while its buffer
has room, so the end-of-frame marker of an empty double column also waits.

The write side never reaches the word that the read side is reading: a word is
read only after its write pointer has crossed into the readout domain, and the
write side takes no new hit once 252 words are held. The hit in flight and a
marker can still follow, so at least two words stay free before the read
pointer. The order of a read and
a write of one address is therefore never in question.

SPI
---

Mode 0, most significant bit first. A transaction is 24 bits while
``spi_cs_n`` is low:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23
     - 1 for a write, 0 for a read request
   * - [22:16]
     - register address
   * - [15:0]
     - write data, ignored by a read request

The slave acts at the 24th rising edge of ``spi_sclk``. Bits after the 24th are
ignored until ``spi_cs_n`` rises. A transaction with fewer than 24 bits has no
effect. ``spi_cs_n`` high clears the slave's bit counter at once, so every
transaction starts aligned.

A read takes two transactions. A read request names the register, and the
core copies its value into a holding register within 8 core cycles after the
24th edge. A write acts in the core within 8 core cycles after the 24th edge.
Every transaction then shifts out the holding register on ``spi_miso`` during
its last 16 bits: bit 15 is launched at the 8th rising edge and sampled by
the master at the 9th, and bit 0 is sampled at the 24th. During the first
8 bits ``spi_miso`` is 0. Reads can be pipelined: each
transaction returns the value named by the read request before it.
``spi_miso`` is 0 while ``spi_cs_n`` is high.

``spi_cs_n`` must stay high for at least one ``spi_sclk`` period between
transactions.

Registers
---------

Sixteen bits each. Unused bits read 0, writes to them are ignored, and
unlisted addresses read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``CHIP_ID``
     - R
     - 0x5652
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [2:0] TOT divider ``n``: the TOT enable ticks once every ``2^n`` core cycles
   * - 0x02
     - ``SOFT_RESET``
     - W
     - 0
     - [0] 1 starts a core reset, [1] 1 starts a readout reset; reads 0
   * - 0x03
     - ``CONFIG_SHIFT``
     - W
     - 0
     - [7:0] next bit of the configuration chain of double columns 0 to 7; each write shifts every chain by one bit; reads 0
   * - 0x04
     - ``CONFIG_OUT``
     - R
     - 0
     - [7:0] the last bit of each configuration chain
   * - 0x05
     - ``STATUS``
     - R
     - 0
     - [7:0] buffer full, one bit a double column, 0 for a masked buffer; [8] frame open; [9] synchronized shutter
   * - 0x06
     - ``FRAME``
     - R
     - 0
     - [9:0] number of the frame that is open or was opened last
   * - 0x07
     - ``PARITY_ERRORS``
     - R
     - 0
     - [7:0] buffer words dropped for parity, wraps at 256; cleared by a readout reset, and a read request within the first 4 core cycles of that reset may return any value; a masked buffer is never read and adds nothing
   * - 0x08
     - ``SCRATCH``
     - RW
     - 0
     - [15:0] no function
   * - 0x09
     - ``BUFFER_MASK``
     - RW
     - 0
     - release 1.3: [7:0] one bit a double column, 1 leaves that double column
       out of the readout from the next buffer hold (Buffer mask); cleared by
       ``rst_n`` only
   * - 0x0A
     - ``REVISION``
     - R
     - 1
     - release 1.3: [15:0] the chip's revision, 1; release 1.2.1 reads 0 here,
       as at any unlisted address

Configuration chain
-------------------

Each double column has one chain of ``5 x 2 x ROWS`` bits (160 at ``ROWS`` =
16). Each pixel holds ``trim[3:0]`` and ``mask``. The chain runs from pixel 0
to pixel ``2 x ROWS - 1``. A bit entering a pixel goes to ``trim[0]`` and
moves on through ``trim[1]``, ``trim[2]``, ``trim[3]`` and ``mask`` to the
next pixel. ``CONFIG_OUT`` shows the mask bit of the last pixel. After 160
writes to ``CONFIG_SHIFT`` the first bit written is in the last pixel's mask
bit, and 160 further writes bring the loaded bits out in the order they were
written. The chain is cleared by ``rst_n`` only: every pixel is then
unmasked with trim 0.

A masked pixel records no hit and its front end gets no test pulse. The
chain may be shifted at any time. While it shifts, each pixel uses the mask
bit that it holds at each cycle, so a frame open during the shift has no
defined mask.

Resets
------

``rst_n`` low clears every domain at once, and must be low for at least
20 ns. The core and readout domains leave reset two edges of their own clock
after ``rst_n`` rises. The SPI slave leaves reset as ``rst_n`` rises, and
``spi_cs_n`` must be high at that time. Two soft resets are started through
``SOFT_RESET``. Each is a pulse of 16 core cycles from a counter that the
pulse does not reset, so it can neither cut itself short nor start again. A
soft reset written while the same one is running is ignored.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - everything
     - nothing
   * - core soft reset
     - pixels' hits, column logic, end of column, frame sequencer, frame number;
       both sides of every buffer; the drain's frame state
     - registers, configuration chains, the lanes' word phase
   * - readout soft reset
     - drain, lane serializer; both sides of every buffer
     - all of the core domain

In release 1.3 ``BUFFER_MASK`` is cleared by ``rst_n`` only, and either soft
reset applies it to both sides of the buffers (Buffer mask, below).

While a domain is in reset its ports accept nothing. The sequencer opens no
frame, the end of column accepts no hit, the SPI slave ignores transactions
(``rst_n`` low only), and the lanes carry 0 (readout reset) or idle words
(core reset).

A reset of either side holds both sides of every buffer until both sides have
left reset, so the buffers are emptied together. Both holds of a core soft
reset end within 28 core cycles after the 24th ``spi_sclk`` edge of its
``SOFT_RESET`` write, and those of a readout soft reset within 29, with
``clk_ro`` at 100 MHz and at either core clock grade. After the hold every
end of column drops the hits it is given and writes no marker until one core
cycle after the next frame opens. Every buffer therefore restarts on the same frame,
and the drain takes that frame's number from the first valid word of buffer
0, or in release 1.3 of the lowest-numbered unmasked buffer. If that buffer
holds no valid word of that frame, the drain starts at the next one and drops
the other buffers' words of the earlier frame. Words already
taken by the serializer (at most four) are still sent after a core reset
starts. The
hits of the frames in between are lost, and their headers are not sent.

Buffer mask
-----------

Release 1.3 can leave chosen double columns out of the readout, so that one
failed buffer no longer stops the chip. A double column is masked by setting
its bit in ``BUFFER_MASK`` and then starting a core or a readout soft reset.
The mask stays in force until a later soft reset applies another value, or
until ``rst_n``.

Each side of the buffers works from its own applied copy of the mask. The
core side loads its copy from ``BUFFER_MASK``. The readout side loads its copy
from a two-stage synchronized copy of the register on ``clk_ro``. Each applied
copy loads at every edge of its own clock at which its side's buffer hold is
asserted, whether or not that side is itself in reset, and keeps its value at
every other edge. Both soft resets hold both sides of every buffer (Resets,
above), so either one applies the mask to both sides. The synchronizer and
both applied copies are cleared by ``rst_n`` only, never by a soft reset.

A write to ``BUFFER_MASK`` that no soft reset follows changes nothing that the
buffers, ``STATUS``, ``PARITY_ERRORS``, ``buf_full`` or the lanes show.
``BUFFER_MASK`` reads back the value written, whether it has been applied or
not.

The register must be written at least one transaction before the
``SOFT_RESET`` write that applies it. The slave acts on two transactions at
least 1.25 us apart (24 bits and one period with ``spi_cs_n`` high, at
20 MHz), which is far longer than the synchronizer's latency of about 30 ns.
The buffer holds of a soft reset end within the bounds given in Resets, above,
and those of ``rst_n`` within a few cycles of its rise, before the first
transaction after it can complete. A ``BUFFER_MASK`` write can
therefore never land inside a buffer hold, and every hold applies the value
of the last write before it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - ``BUFFER_MASK`` write, no soft reset after it
     - The register reads the new value. The applied copies, the buffers,
       ``STATUS``, ``buf_full`` and the lanes do not change.
   * - ``BUFFER_MASK`` write, then a core soft reset in a later transaction
     - Both sides apply the new mask during the hold. Frames, lanes and lost
       hits are as for any core soft reset (Resets).
   * - ``BUFFER_MASK`` write, then a readout soft reset in a later
       transaction
     - Both sides apply the new mask during the hold. The core domain runs
       on, and the lanes are as for any readout soft reset (Lanes, Resets).
   * - ``BUFFER_MASK`` write, then both soft resets in one ``SOFT_RESET``
       write
     - Both sides apply the new mask during the hold, which ends once both
       domains have left reset.
   * - soft reset, then a ``BUFFER_MASK`` write
     - The write lands after both holds have ended and changes nothing until
       the next soft reset.
   * - soft reset with no ``BUFFER_MASK`` write since the previous soft
       reset or ``rst_n``
     - Both sides load the value they already hold, and the mask does not
       change.
   * - ``rst_n``, at any time
     - ``BUFFER_MASK``, the synchronizer and both applied copies are 0, and
       every buffer is read.

After power-up and after every ``rst_n`` every buffer is read. A mask must
then be written and applied again by a soft reset.

The end of column of a masked double column writes no word, so its hits and
its end-of-frame markers are dropped. Its buffer stays empty and never stops
the double column, and ``STATUS[7:0]`` and ``buf_full`` show it as not full.
The column still runs and finishes every frame, so the fill and dead times are
those of Frames. Its pixels can also be masked through the configuration chain
to save their power.

The drain skips masked buffers. The header of frame F waits for a valid word
of F, or of a later frame, at the head of the lowest-numbered unmasked
buffer, and after a buffer hold the drain takes the frame number from that
buffer. The other rules of Lanes hold for the unmasked buffers in their
order. A masked buffer is never read, so it adds nothing to
``PARITY_ERRORS``. With all eight buffers masked no header is sent, and the
lanes carry idle words, after the training pairs where the readout domain
was reset.

Test mode
---------

With ``test_mode`` high the reset synchronizers are bypassed, so ``rst_n``
acts directly on every register and must be held high while the chains
shift and capture. ``spi_cs_n`` must then be low, because it clears the SPI
slave's registers. In test mode
``lane_data[3:0]`` carry the four scan chain outputs. With ``scan_en`` also
high the chains shift on ``clk_core``, ``clk_ro`` and ``spi_sclk``, which the
tester drives at 25 MHz in phase. The chains enter at ``scan_in[3:0]``.
