diff -ruN a/rtl/clock_reset.sv b/rtl/clock_reset.sv
--- a/rtl/clock_reset.sv	2026-12-21 21:00:27.665710486 +0000
+++ b/rtl/clock_reset.sv	2026-12-21 21:00:51.886503373 +0000
@@ -7,6 +7,7 @@
   input  logic core_soft_reset,
   input  logic readout_soft_reset,
   output logic chip_rst_n_core,
+  output logic chip_rst_n_readout,
   output logic core_rst_n,
   output logic readout_rst_n,
   output logic spi_rst_n,
@@ -28,6 +29,14 @@
     .rst_n_out(chip_rst_n_core)
   );
 
+  // The applied buffer mask of the readout side is cleared by the chip reset alone.
+  reset_sync u_chip_readout_sync (
+    .clk(clk_ro),
+    .rst_n_in(rst_n),
+    .test_mode(test_mode),
+    .rst_n_out(chip_rst_n_readout)
+  );
+
   // The SPI slave clears itself asynchronously and needs no synchronizer.
   assign spi_rst_n = rst_n;
 
diff -ruN a/rtl/drain.sv b/rtl/drain.sv
--- a/rtl/drain.sv	2026-12-21 21:00:27.665932602 +0000
+++ b/rtl/drain.sv	2026-12-21 22:31:37.274031991 +0000
@@ -5,6 +5,7 @@
   input  logic                             clk,
   input  logic                             rst_n,
   input  logic                             buffer_hold,
+  input  logic [COLUMNS-1:0]               mask,
   input  logic [COLUMNS*POINTER_BITS-1:0]  write_pointer_gray,
   output logic [COLUMNS*POINTER_BITS-1:0]  read_pointer_gray,
   output logic [COLUMNS-1:0]               read_enable,
@@ -26,6 +27,15 @@
   logic [9:0]                           frame;
   logic [2:0]                           current;
   logic [2:0]                           next_buffer;
+  logic [2:0]                           first_buffer;     // lowest unmasked buffer
+  logic [2:0]                           last_buffer;      // highest unmasked buffer
+  logic [COLUMNS-1:0][2:0]              successor;        // unmasked buffer after each buffer
+  logic [2:0]                           first_next;
+  logic [2:0]                           last_next;
+  logic [COLUMNS-1:0][2:0]              successor_next;
+  logic [2:0]                           following;        // unmasked buffer after current
+  logic                                 single;           // exactly one buffer unmasked
+  logic                                 single_next;
 
   logic                                 head_valid;       // head holds the first word of buffer current
   logic [31:0]                          head;
@@ -50,6 +60,7 @@
   logic                                 end_marker;
   logic                                 drop_other;
   logic                                 leave;
+  logic                                 leave_other;      // the part ends and another buffer follows
   logic                                 consume;
   logic                                 part_done;
   logic                                 last_part;
@@ -91,11 +102,77 @@
   assign head_control = head[3:0] == 4'd0;
   assign head_marker = head_control & (head[19:16] == TYPE_MARKER);
 
+  // UNMASKED BUFFERS
+  // The mask changes only during a hold, which lasts at least two cycles after the drain leaves
+  // reset. The order of the unmasked buffers is kept in registers that follow the mask one cycle
+  // later, and the buffer after the current one in a register of its own, which is right from the
+  // second edge of the hold on. The buffer select then comes from registers, as with a fixed
+  // order. With every buffer masked nothing is read and no header is sent.
+  always_comb begin
+    first_next = '0;
+    last_next = '0;
+    single_next = 1'b0;
+    for (int b = COLUMNS - 1; b >= 0; b--) begin
+      if (!mask[b]) begin
+        first_next = 3'(b);
+      end
+    end
+    for (int b = 0; b < COLUMNS; b++) begin
+      if (!mask[b]) begin
+        last_next = 3'(b);
+      end
+    end
+    for (int b = 0; b < COLUMNS; b++) begin
+      if (mask == ~(COLUMNS'(1) << b)) begin
+        single_next = 1'b1;
+      end
+    end
+  end
+
+  always_comb begin
+    for (int c = 0; c < COLUMNS; c++) begin
+      successor_next[c] = first_next;
+      for (int b = COLUMNS - 1; b > c; b--) begin
+        if (!mask[b]) begin
+          successor_next[c] = 3'(b);
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      first_buffer <= '0;
+      last_buffer <= 3'(COLUMNS - 1);
+      for (int c = 0; c < COLUMNS; c++) begin
+        successor[c] <= 3'(c + 1);
+      end
+      single <= 1'b0;
+    end else begin
+      first_buffer <= first_next;
+      last_buffer <= last_next;
+      successor <= successor_next;
+      single <= single_next;
+    end
+  end
+
+  // The reset values are those of a clear mask, which rst_n also gives. In test mode rst_n can
+  // clear the drain without a hold after it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      following <= 3'd1;
+    end else if (buffer_hold) begin
+      following <= successor[first_buffer];
+    end else if (part_done) begin
+      following <= successor[following];
+    end
+  end
+
   // MERGE DECISION
   // A word of an earlier frame, or a control word other than a marker, is dropped without a
-  // count. After a hold this happens when buffer 0 held no valid word of the first frame, so
-  // the drain starts one frame later than the other buffers. The header waits for a valid
-  // word of its frame or a later one at the head of buffer 0.
+  // count. After a hold this happens when the first unmasked buffer held no valid word of the
+  // first frame, so the drain starts one frame later than the other buffers. The header waits
+  // for a valid word of its frame or a later one at the head of the first unmasked buffer.
   assign drop_bad = head_valid & ~head_good;
   assign start_frame = (phase == START) & head_valid & head_good;
   assign heading = (phase == HEADER) & head_valid & head_good;
@@ -109,8 +186,8 @@
 
   assign consume = drop_bad | send_hit | end_marker | drop_other;
   assign part_done = end_marker | leave;
-  assign last_part = part_done & (current == 3'(COLUMNS - 1));
-  assign next_buffer = part_done ? current + 3'd1 : current;
+  assign last_part = part_done & (current == last_buffer);
+  assign next_buffer = part_done ? following : current;
 
   // PHASE AND FRAME
   always_ff @(posedge clk or negedge rst_n) begin
@@ -121,7 +198,7 @@
     end else if (buffer_hold) begin
       phase <= START;
       frame <= '0;
-      current <= '0;
+      current <= first_buffer;
     end else begin
       current <= next_buffer;
       if (start_frame) begin
@@ -140,7 +217,11 @@
   // The head is loaded straight from the SRAM output of the buffer that is read next. That
   // output settles about 5.3 ns after the clock at the slow corner, so nothing but this mux
   // lies between it and a flop.
-  assign head_load = ~head_valid | consume | leave;
+  // With a single unmasked buffer, a part that ends at a later frame's word is followed by the
+  // same buffer. The head then keeps that word for the next header, and the word read behind it
+  // stays at the SRAM output.
+  assign leave_other = leave & ~single;
+  assign head_load = ~head_valid | consume | leave_other;
   assign next_head = read_data[32*next_buffer +: 32];
   assign next_fetched = fetched[next_buffer];
 
@@ -179,9 +260,9 @@
     assign in_head = head_valid & (current == 3'(b));
     assign issue_pointer = read_pointer + POINTER_BITS'(in_head) + POINTER_BITS'(fetched[b]);
     assign visible = gray(issue_pointer) != write_pointer_sync[POINTER_BITS*b +: POINTER_BITS];
-    assign rollback = leave & (current == 3'(b));
+    assign rollback = leave_other & (current == 3'(b));
     assign taking[b] = head_load & (next_buffer == 3'(b)) & fetched[b];
-    assign read_enable[b] = ~buffer_hold & visible & (~fetched[b] | taking[b]) & ~rollback;
+    assign read_enable[b] = ~buffer_hold & ~mask[b] & visible & (~fetched[b] | taking[b]) & ~rollback;
     assign read_address[8*b +: 8] = issue_pointer[7:0];
     assign read_pointer_next = read_pointer + POINTER_BITS'(consume & (current == 3'(b)));
 
diff -ruN a/rtl/end_of_column.sv b/rtl/end_of_column.sv
--- a/rtl/end_of_column.sv	2026-12-21 21:00:27.666139449 +0000
+++ b/rtl/end_of_column.sv	2026-12-21 21:00:51.887193337 +0000
@@ -7,6 +7,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        buffer_hold,
+  input  logic        masked,
   input  logic        hit_valid,
   input  logic [4:0]  hit_pixel,
   input  logic [7:0]  hit_toa,
@@ -91,7 +92,8 @@
   assign data_parity = marker_pending ? MARKER_PARITY : ~(^hit_word);
   assign frame_parity = ~(^frame);
 
-  assign write_enable = (hit_valid | marker_pending) & accepting;
+  // A masked double column writes nothing, so its buffer stays empty and never stops the column.
+  assign write_enable = (hit_valid | marker_pending) & accepting & ~masked;
   assign write_address = write_pointer[7:0];
   assign write_data = {frame_parity, data_parity, frame, data_word};
 
diff -ruN a/rtl/mask_control.sv b/rtl/mask_control.sv
--- a/rtl/mask_control.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/mask_control.sv	2026-12-21 21:00:51.913600440 +0000
@@ -0,0 +1,48 @@
+// Applied copies of the buffer mask for the core and readout sides of the hit buffers.
+module mask_control
+  import viburnum_pkg::*;
+(
+  input  logic               clk_core,
+  input  logic               core_rst_n,
+  input  logic               core_buffer_hold,
+  input  logic [COLUMNS-1:0] buffer_mask,
+  output logic [COLUMNS-1:0] core_mask,
+  input  logic               clk_ro,
+  input  logic               readout_rst_n,
+  input  logic               readout_buffer_hold,
+  output logic [COLUMNS-1:0] readout_mask
+);
+
+  logic [COLUMNS-1:0] mask_sync;
+
+  // CORE COPY
+  // Both copies and the synchronizer are on the chip reset. A soft reset of either side asserts
+  // both holds, and each copy loads at every edge of its hold, also while its own side is still in
+  // reset, so the two sides always apply the same mask.
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      core_mask <= '0;
+    end else if (core_buffer_hold) begin
+      core_mask <= buffer_mask;
+    end
+  end
+
+  // READOUT COPY
+  sync_cell #(
+    .WIDTH(COLUMNS)
+  ) u_mask_sync (
+    .clk(clk_ro),
+    .rst_n(readout_rst_n),
+    .d(buffer_mask),
+    .q(mask_sync)
+  );
+
+  always_ff @(posedge clk_ro or negedge readout_rst_n) begin
+    if (!readout_rst_n) begin
+      readout_mask <= '0;
+    end else if (readout_buffer_hold) begin
+      readout_mask <= mask_sync;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-21 21:00:27.666598177 +0000
+++ b/rtl/register_file.sv	2026-12-21 21:00:51.885670499 +0000
@@ -10,6 +10,7 @@
   input  logic [15:0] request_data,
   output logic [15:0] read_data,
   output logic [2:0]  tot_divider,
+  output logic [7:0]  buffer_mask,
   output logic        core_soft_reset,
   output logic        readout_soft_reset,
   output logic        config_write,
@@ -89,6 +90,7 @@
     if (!rst_n) begin
       tot_divider <= '0;
       scratch <= '0;
+      buffer_mask <= '0;
     end else if (write_strobe) begin
       if (captured_address == ADDR_CONTROL) begin
         tot_divider <= captured_data[2:0];
@@ -96,6 +98,9 @@
       if (captured_address == ADDR_SCRATCH) begin
         scratch <= captured_data;
       end
+      if (captured_address == ADDR_BUFFER_MASK) begin
+        buffer_mask <= captured_data[7:0];
+      end
     end
   end
 
@@ -182,6 +187,8 @@
       ADDR_FRAME: read_value = {6'd0, frame_number};
       ADDR_PARITY_ERRORS: read_value = {8'd0, parity_errors};
       ADDR_SCRATCH: read_value = scratch;
+      ADDR_BUFFER_MASK: read_value = {8'd0, buffer_mask};
+      ADDR_REVISION: read_value = REVISION;
       default: read_value = '0;
     endcase
   end
diff -ruN a/rtl/viburnum_core.sv b/rtl/viburnum_core.sv
--- a/rtl/viburnum_core.sv	2026-12-21 21:00:27.666955377 +0000
+++ b/rtl/viburnum_core.sv	2026-12-21 21:00:56.279617312 +0000
@@ -22,6 +22,7 @@
 
   // RESETS
   logic chip_rst_n_core;
+  logic chip_rst_n_readout;
   logic core_rst_n;
   logic readout_rst_n;
   logic spi_rst_n;
@@ -35,6 +36,7 @@
   logic [15:0] request_data;
   logic [15:0] read_data;
   logic [2:0]  tot_divider;
+  logic [7:0]  buffer_mask;
   logic        core_soft_reset;
   logic        readout_soft_reset;
   logic        config_write;
@@ -76,6 +78,10 @@
   logic [7:0]  parity_errors_gray;
   logic [3:0]  scan_out;
 
+  // BUFFER MASK
+  logic [COLUMNS-1:0]       core_mask;
+  logic [COLUMNS-1:0]       readout_mask;
+
   // CLOCKS AND RESETS
   clock_reset u_clock_reset (
     .clk_core(clk_core),
@@ -85,6 +91,7 @@
     .core_soft_reset(core_soft_reset),
     .readout_soft_reset(readout_soft_reset),
     .chip_rst_n_core(chip_rst_n_core),
+    .chip_rst_n_readout(chip_rst_n_readout),
     .core_rst_n(core_rst_n),
     .readout_rst_n(readout_rst_n),
     .spi_rst_n(spi_rst_n),
@@ -115,6 +122,7 @@
     .request_data(request_data),
     .read_data(read_data),
     .tot_divider(tot_divider),
+    .buffer_mask(buffer_mask),
     .core_soft_reset(core_soft_reset),
     .readout_soft_reset(readout_soft_reset),
     .config_write(config_write),
@@ -138,6 +146,19 @@
     .config_in(config_in)
   );
 
+  // APPLIED BUFFER MASK
+  mask_control u_mask_control (
+    .clk_core(clk_core),
+    .core_rst_n(chip_rst_n_core),
+    .core_buffer_hold(core_buffer_hold),
+    .buffer_mask(buffer_mask),
+    .core_mask(core_mask),
+    .clk_ro(clk_ro),
+    .readout_rst_n(chip_rst_n_readout),
+    .readout_buffer_hold(readout_buffer_hold),
+    .readout_mask(readout_mask)
+  );
+
   // FRAME SEQUENCER
   assign all_done = &column_done;
 
@@ -199,6 +220,7 @@
       .clk(clk_core),
       .rst_n(core_rst_n),
       .buffer_hold(core_buffer_hold),
+      .masked(core_mask[d]),
       .hit_valid(hit_valid[d]),
       .hit_pixel(hit_pixel[d]),
       .hit_toa(hit_toa[d]),
@@ -241,6 +263,7 @@
     .clk(clk_ro),
     .rst_n(readout_rst_n),
     .buffer_hold(readout_buffer_hold),
+    .mask(readout_mask),
     .write_pointer_gray(write_pointer_gray),
     .read_pointer_gray(read_pointer_gray),
     .read_enable(read_enable),
diff -ruN a/rtl/viburnum_pkg.sv b/rtl/viburnum_pkg.sv
--- a/rtl/viburnum_pkg.sv	2026-12-21 21:00:27.667233318 +0000
+++ b/rtl/viburnum_pkg.sv	2026-12-21 21:00:51.881630896 +0000
@@ -34,7 +34,10 @@
   localparam logic [6:0] ADDR_FRAME = 7'h06;
   localparam logic [6:0] ADDR_PARITY_ERRORS = 7'h07;
   localparam logic [6:0] ADDR_SCRATCH = 7'h08;
+  localparam logic [6:0] ADDR_BUFFER_MASK = 7'h09;
+  localparam logic [6:0] ADDR_REVISION = 7'h0A;
   localparam logic [15:0] CHIP_ID = 16'h5652;
+  localparam logic [15:0] REVISION = 16'd1;
   localparam int SOFT_RESET_CYCLES = 16;
 
 endpackage
