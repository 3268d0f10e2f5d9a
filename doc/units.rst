Units and their signals
=======================

The RTL has one module per file in ``rtl/``. Shared sizes and codes are in
``viburnum_pkg`` (``ROWS``, ``PIXELS = 2 x ROWS``, ``COLUMNS = 8``, word type
codes, register addresses). Every register in the core and readout domains has
an asynchronous active-low reset. Instance names below are fixed, because the
testbench's front-end model, the flow and the sign-off configuration find
objects by them.

Hierarchy
---------

.. code-block:: text

   viburnum                          chip top, pad cells
     u_core : viburnum_core          all logic under the pads
       g_dc[d].u_double_column       d = 0..7, hardened partition
         g_sp[s].u_superpixel        s = 0..ROWS/4-1
           u_clock_gate              configuration clock gate
           g_px[p].u_pixel           p = 0..7, pixel index 8s + p
             u_frontend : pixel_frontend
             u_clock_gate            counter clock gate
         u_column_arbiter
       g_eoc[d].u_end_of_column
       g_eoc[d].u_hit_buffer
       u_frame_sequencer
       u_drain
       u_lane_serializer
       u_spi_slave
       u_register_file
       u_config_loader
       u_clock_reset

Inside a superpixel, pixel ``p`` is at row ``4s + p/2`` and side ``p % 2``.
``viburnum_core`` has the chip pins as its ports, with the same names and
directions, and ``bias[2:0]`` as inout.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Function
   * - ``sync_cell #(WIDTH)``
     - ``clk``, ``rst_n``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``
     - two-flop synchronizer per bit, cleared by ``rst_n``
   * - ``reset_sync``
     - ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``
     - asynchronous assert, release after two edges; ``rst_n_in`` passes straight through when ``test_mode`` is 1
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``clk_gated``
     - instance of ``sg13g2_slgcp_1`` (GATE, SCE, CLK, GCLK)
   * - ``hit_buffer``
     - ``clk_write``, ``write_enable``, ``write_address[7:0]``, ``write_data[31:0]``, ``clk_read``, ``read_enable``, ``read_address[7:0]``, ``read_data[31:0]``
     - instance ``u_sram`` of ``RM_IHPSG13_2P_256x32_c2_bm_bist``; port A writes, port B reads with one cycle latency; BIST and mask pins tied, ``A_DLY`` and ``B_DLY`` tied to 1

Double column
-------------

``double_column`` is a hardened partition, so its ports are its pins. Signal
pins are on the bottom edge, ``bias[2:0]`` on the top edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - core reset (``rst_n`` or core soft reset), synchronized
   * - ``config_rst_n``
     - in
     - chip reset (``rst_n`` only), synchronized; clears the configuration chain
   * - ``shutter_sync``
     - in
     - synchronized shutter level from the sequencer
   * - ``all_done``
     - in
     - AND of the eight ``column_done`` outputs
   * - ``tot_enable``
     - in
     - one-cycle tick of the divided TOT enable
   * - ``test_pulse``
     - in
     - test pulse pin, asynchronous, gated by each pixel's mask bit to its front end
   * - ``config_shift``
     - in
     - one-cycle pulse: shift the configuration chain by one bit
   * - ``config_in``
     - in
     - chain input
   * - ``config_out``
     - out
     - chain output, the last pixel's mask bit
   * - ``hit_ready``
     - in
     - 1 while the end of column can take a hit and a marker
   * - ``hit_valid``
     - out
     - column register holds a hit this cycle
   * - ``hit_pixel[4:0]``, ``hit_toa[7:0]``, ``hit_tot[3:0]``
     - out
     - column register's hit
   * - ``column_done``
     - out
     - column register stage: set with the last transfer of the closed frame, or at the first closed cycle with nothing pending and ``hit_ready`` high; cleared at the edge that opens the next frame; 1 after reset
   * - ``scan_en``, ``scan_in``
     - in
     - scan; unused in the RTL
   * - ``scan_out``
     - out
     - scan; 0 in the RTL, driven by the stitched chain
   * - ``bias[2:0]``
     - analog
     - to every front end

Frame state in ``column_arbiter``: one register ``frame_open``. While open it
follows ``shutter_sync``; while closed it is set by ``shutter_sync & all_done``.
A pixel is pending when its hit flag is set and ``frame_open`` is 0. The
arbiter grants the lowest pending pixel when ``hit_ready`` is 1, and the same
edge loads the column register and clears that pixel's hit flag.
``frame_open`` is broadcast to the pixels, which record hits and count only
while it is 1.

``pixel`` has the front end ``u_frontend`` (ports ``disc`` out, ``trim[3:0]``,
``mask``, ``test`` in, ``bias[2:0]`` analog) and holds the synchronizer
(``sync_cell``), the edge detector, the hit flag, TOA, TOT and its five
configuration bits. ``superpixel`` holds the configuration clock gate
(``clock_gate``, enabled by ``config_shift``) for the configuration bits of its
eight pixels, and the superpixel hit flag (OR of its eight hit flags; the arbiter
qualifies it with ``frame_open`` = 0, which makes it the OR of the pending
flags).

The synchronizer and ``disc_last`` take every edge of ``clk``, since they sample
the asynchronous discriminator. The pixel's other 14 flops (``hit``,
``toa[7:0]``, ``tot_active`` and ``tot[3:0]``) are clocked through the pixel's
own clock gate ``u_clock_gate``, whose enable ``gate_enable`` is the OR of the
terms below. Its test enable is ``scan_en``, so the gate is open in scan shift.

.. list-table::
   :header-rows: 1

   * - Term
     - Condition
     - Flops that change
   * - ``record``
     - discriminator rising edge while ``frame_open``, unmasked, no hit yet
     - ``hit`` set, ``toa`` cleared, ``tot`` to 1, ``tot_active`` set
   * - ``toa_count``
     - ``frame_open & hit`` and TOA not saturated
     - ``toa`` counts
   * - ``tot_count``
     - ``frame_open & hit & tot_active & disc_sync & tot_enable`` and TOT not
       saturated
     - ``tot`` counts
   * - ``read_wait``
     - ``hit & ~frame_open``, the hit waiting for its grant
     - ``hit`` cleared by ``grant``
   * - ``tot_release``
     - ``tot_active & ~disc_sync``
     - ``tot_active`` cleared
   * - ``~rst_n``
     - reset
     - none; the flops see clock edges in reset

Two assertions in ``pixel`` are checked in every run of the testbench.
``gate_covers_change`` holds that the next state of the 14 flops equals their
present state in every cycle with the gate closed, and ``gate_closed_idle``
that the gate is closed while the pixel holds no hit, no ``tot_active`` and no
record.

End of column and buffer
------------------------

``end_of_column`` (core domain, one per double column, parameter ``COLUMN``
gives its index) takes the column register, formats the hit word with its
index, adds its frame number and the parity bits, and drives port A of its
``hit_buffer``, which samples at the next edge. It writes a marker in the slot
after ``column_done`` rises. It keeps the write pointer (9 bits, Gray coded
into the readout domain through ``sync_cell``), reads the read pointer back
through ``sync_cell``, and drives ``hit_ready`` (a register: 0 while 252 words
or more are held) and its ``buffer_full`` bit. Its frame number counts up after
each marker. While ``buffer_hold`` is 1 its pointers are held at 0; after the
hold it discards until one cycle after ``column_done`` falls, then loads
``frame_number`` from the sequencer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - core clock and core reset
   * - ``buffer_hold``
     - in
     - core-domain buffer hold from ``clock_reset``
   * - ``hit_valid``, ``hit_pixel``, ``hit_toa``, ``hit_tot``, ``column_done``
     - in
     - from the double column
   * - ``hit_ready``
     - out
     - to the double column
   * - ``frame_number[9:0]``
     - in
     - from the sequencer
   * - ``read_pointer_gray[8:0]``
     - in
     - readout domain, synchronized inside
   * - ``write_pointer_gray[8:0]``
     - out
     - to the drain, a register
   * - ``buffer_full``
     - out
     - 1 while ``hit_ready`` is 0 for room
   * - ``write_enable``, ``write_address[7:0]``, ``write_data[31:0]``
     - out
     - port A of the buffer

Frame sequencer
---------------

``frame_sequencer`` synchronizes ``shutter`` (``sync_cell``), keeps the same
``frame_open`` state as the double columns from ``shutter_sync`` and
``all_done``, counts the frame number (the frame opened last, 0 after reset,
counted up at each open after the first), and makes ``tot_enable`` from
``CONTROL`` [2:0]. Ports: ``clk``, ``rst_n``, ``shutter``, ``all_done``,
``tot_divider[2:0]``, ``shutter_sync``, ``frame_open``, ``frame_number[9:0]``,
``tot_enable``.

Readout side
------------

``drain`` (readout domain) has one read pointer per buffer, synchronizes the
eight write pointers, reads port B, checks parity, merges in frame order and
emits headers. Ports: ``clk``, ``rst_n``, ``buffer_hold``,
``write_pointer_gray[8*9-1:0]``, ``read_pointer_gray[8*9-1:0]`` (out),
``read_enable[7:0]``, ``read_address[8*8-1:0]``, ``read_data[8*32-1:0]``,
``word_valid``, ``word[19:0]``, ``word_ready`` (in), ``parity_errors_gray[7:0]``
(out, a Gray count).

``lane_serializer`` (readout domain) takes words with ``word_valid`` and
``word_ready``, sends the training pairs after its reset, idle words when it
has none, and drives ``lane_data[7:0]``. Ports: ``clk``, ``rst_n``,
``word_valid``, ``word[19:0]``, ``word_ready``, ``test_mode``,
``scan_out[3:0]``, ``lane_data[7:0]``, ``lane_clk``.

Control side
------------

``spi_slave`` (``spi_sclk`` domain, cleared by ``spi_cs_n`` high or ``rst_n``
low): ports ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``rst_n``,
``request_toggle`` (out, flips at each complete transaction),
``request_write``, ``request_address[6:0]``, ``request_data[15:0]`` (held until
the next complete transaction), ``read_data[15:0]`` (in, from the holding
register).

``register_file`` (core domain, ports ``clk`` and ``rst_n`` from the chip
reset only): synchronizes
``request_toggle``, performs writes, captures reads into the holding register,
drives ``tot_divider``, the soft reset pulses (``core_soft_reset``,
``readout_soft_reset``, each 16 cycles from a counter of its own), the
configuration write (``config_write``, ``config_data[7:0]``) and takes the
status inputs (``config_out[7:0]``, ``buffer_full[7:0]``, ``frame_open``,
``shutter_sync``, ``frame_number``, ``parity_errors_gray``, synchronized
inside).

``config_loader`` (core domain, reset by ``chip_rst_n_core``): turns each
``config_write`` into one ``config_shift`` pulse with ``config_in[7:0]`` held
for that cycle. Ports: ``clk``, ``rst_n``, ``config_write``,
``config_data[7:0]``, ``config_shift``, ``config_in[7:0]``.

``clock_reset``: one ``reset_sync`` per domain. Inputs: ``clk_core``,
``clk_ro``, ``rst_n``, ``test_mode``, ``core_soft_reset``,
``readout_soft_reset``. Outputs: ``chip_rst_n_core``
(``rst_n`` only, for the register file and the configuration chains),
``core_rst_n`` (``rst_n`` or core soft reset), ``readout_rst_n`` (``rst_n`` or
readout soft reset, the soft one asserted asynchronously and released on
``clk_ro``),
``spi_rst_n`` (``rst_n``, no synchronizer, as the SPI slave clears
asynchronously), ``core_buffer_hold`` and ``readout_buffer_hold`` (each asserted at once by
either reset and released two edges of its own clock after both are
released).
