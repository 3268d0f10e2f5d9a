--- a/tb/viburnum_tb.sv	2026-12-21 23:40:50.408291382 +0000
+++ b/tb/viburnum_tb.sv	2026-12-21 23:41:02.416288342 +0000
@@ -249,6 +249,20 @@
   always @(negedge rst_n)
     parity_cleared_at = $realtime;
 
+  // BUFFER MASK
+  // The model holds the mask applied at the last hold, and mask_before the one in force until that
+  // hold began. No buffer is written while a hold lasts, so a write after mask_hold_start, which
+  // lies inside the hold, must follow the new mask.
+  logic [7:0] mask_register = 8'd0;
+  logic [7:0] mask_before = 8'd0;
+  realtime mask_hold_start = 0;
+
+  always @(negedge rst_n) begin
+    mask_register = 8'd0;
+    mask_before = 8'd0;
+    mask_hold_start = $realtime;
+  end
+
   function automatic bit buf_full_steady(bit level, realtime from, realtime to);
     bit value = 1'b0;
     foreach (buf_full_changes[k]) begin
@@ -285,6 +299,8 @@
       ADDR_CONTROL: return control_shadow;
       ADDR_CONFIG_OUT: return {8'd0, model.config_out()};
       ADDR_SCRATCH: return scratch_shadow;
+      ADDR_BUFFER_MASK: return {8'd0, mask_register};
+      ADDR_REVISION: return REVISION_VALUE;
       default: return 16'd0;
     endcase
   endfunction
@@ -349,6 +365,11 @@
         model.tot_divider = int'(data[2:0]);
       end
       ADDR_SOFT_RESET: begin
+        if (data[1:0] != 2'd0) begin
+          mask_before = model.buffer_mask;
+          mask_hold_start = at + (HOLD_MIN_CORE_CYCLES - 1) * core_period_ns;
+          model.apply_buffer_mask(mask_register);
+        end
         if (data[0]) begin
           model.core_reset_request();
           soft_reset_begin(RESET_CORE, at);
@@ -364,6 +385,7 @@
       end
       ADDR_CONFIG_SHIFT: model.config_shift(data[7:0]);
       ADDR_SCRATCH: scratch_shadow = data;
+      ADDR_BUFFER_MASK: mask_register = data[7:0];
       default: ;
     endcase
   endfunction
@@ -440,7 +462,7 @@
             request_valid = 1'b1;
             request_time = $realtime;
             request_expected = static_register(spi_next_address);
-            request_full_allowed = full_allowed;
+            request_full_allowed = full_allowed & ~model.buffer_mask;
             request_exact = next_read_exact;
             request_exact_value = next_read_value;
           end
@@ -551,6 +573,7 @@
     logic [31:0] word = entry.data;
     int frame = int'(word[29:20]);
     int recorded;
+    logic [7:0] masked = entry.at < mask_hold_start ? mask_before : model.buffer_mask;
     if ($test$plusargs("verbose"))
       $display("WRITE at %0.1f ns: buffer %0d address %0d frame %0d %s", entry.at, b, entry.address, frame, word_text(word[19:0]));
     if (!rst_n)
@@ -570,6 +593,8 @@
     next_address[b] = (int'(entry.address) + 1) % BUFFER_WORDS;
     if (!odd_parity_ok(word))
       fail($sformatf("buffer %0d word %08h has wrong parity", b, word));
+    if (masked[b])
+      fail($sformatf("buffer %0d written with %02h applied: the core side does not follow the mask", b, masked));
     if (word[3:0] != 4'd0) begin
       if (int'(word[19:17]) != b)
         fail($sformatf("buffer %0d holds a hit of double column %0d", b, word[19:17]));
@@ -743,6 +768,7 @@
       shutter_to(1'b0);
     wait_closed();
     wait_lanes_quiet();
+    check_applied_mask("end of run");
     spi_read_now(ADDR_PARITY_ERRORS);
     scoreboard_pkg::finish_check();
     if (hits_matched == 0)
@@ -788,6 +814,62 @@
     end
   endtask
 
+  // APPLIED MASK AT THE BUFFERS
+  // The applied copies of BUFFER_MASK are not seen at the pins, and the testbench does not reach
+  // inside the design, whose netlists keep no such names. The copies are judged where they act.
+  // Once the holds have ended, a buffer that the core side masks is never written
+  // (check_buffer_write), every other buffer gets the marker of every frame, and a buffer that the
+  // readout side masks is never read. Once the drain has caught up, every unmasked buffer must
+  // hold the same number of markers since the hold, and no word may be left unread.
+  function automatic int unread_words(int b);
+    int count = 0;
+    for (int a = 0; a < BUFFER_WORDS; a++)
+      count += buffer_unread[b][a];
+    return count;
+  endfunction
+
+  // Words that fail parity leave nothing on the lanes, so the lanes can be quiet while the drain
+  // still reads. It is given until it stops making progress.
+  task automatic check_applied_mask(string moment);
+    localparam int STALL_EDGES = 100;
+    int markers [COLUMNS];
+    int most = 0;
+    int left = 0;
+    int now;
+    int idle = 0;
+    logic [31:0] word;
+
+    for (int b = 0; b < COLUMNS; b++)
+      left += unread_words(b);
+    while (left > 0 && idle < STALL_EDGES) begin
+      next_edges(4);
+      now = 0;
+      for (int b = 0; b < COLUMNS; b++)
+        now += unread_words(b);
+      idle = now < left ? 0 : idle + 4;
+      left = now;
+    end
+
+    for (int b = 0; b < COLUMNS; b++) begin
+      markers[b] = 0;
+      foreach (buffer_writes[b][k]) begin
+        word = buffer_writes[b][k].data;
+        if (buffer_writes[b][k].at > mask_hold_start && word[3:0] == 4'd0 && word[19:0] == marker_word(b))
+          markers[b]++;
+      end
+      if (!model.buffer_mask[b] && markers[b] > most)
+        most = markers[b];
+    end
+    for (int b = 0; b < COLUMNS; b++) begin
+      if (!model.buffer_mask[b] && markers[b] != most)
+        fail($sformatf("%s: buffer %0d holds %0d markers since the last hold and another unmasked buffer %0d, with %02h applied: the core side does not follow the mask",
+                       moment, b, markers[b], most, model.buffer_mask));
+      if (unread_words(b) > 0)
+        fail($sformatf("%s: %0d words of buffer %0d were written and never read, with %02h applied: the readout side does not follow the mask",
+                       moment, unread_words(b), b, model.buffer_mask));
+    end
+  endtask
+
   function automatic void check_frontends(string moment);
     int wrong = 0;
     for (int d = 0; d < COLUMNS; d++) begin
@@ -1023,6 +1105,8 @@
     next_edges(4);
     close_frame(1'b0);
     finish_run();
+    mask_every_buffer();
+    finish_run();
   endtask
 
   // LONG PULSES
@@ -1292,6 +1376,8 @@
     repeat (3)
       traffic_frame(16, 20, 6, 1'b0);
     finish_run();
+    mask_without_reset();
+    finish_run();
   endtask
 
   // CONFIGURATION CHAINS, MASK AND TEST PULSE
@@ -1388,6 +1474,8 @@
     check_frontends("after rst_n in test mode");
     traffic_frame(20, 20, 6, 1'b0);
     finish_run();
+    mask_reset_in_test_mode();
+    finish_run();
   endtask
 
   // PARITY ERRORS ON THE READ PATH
@@ -1438,6 +1526,51 @@
       fail($sformatf("%0d corrupted words were read, %0d were placed", corrupted_words.size(), placed));
     if (corrupted_words.size() < 256)
       fail("bench: PARITY_ERRORS did not wrap");
+    parity_single_buffer();
+    finish_run();
+  endtask
+
+  // LOST MARKER WITH ONE BUFFER UNMASKED
+  // Buffer 0 alone is read, so the part of F that ends at the first hit of F + 1 is followed by
+  // buffer 0 again. The two hits of F + 1 leave the column in consecutive cycles, and the second
+  // is at the SRAM output while the first ends the part. A drain that reloads its head there
+  // skips the first.
+  task automatic parity_single_buffer();
+    localparam int PIXEL = 9;
+    observed_frame first;
+    observed_frame later;
+    int number;
+    int damaged;
+
+    spi_write(ADDR_BUFFER_MASK, 16'h00FE);
+    spi_write(ADDR_SOFT_RESET, 16'h0002);
+    until_edge(last_spi_core_edge + longint'(HOLD_MAX_NS / core_period_ns) + 1);
+
+    damaged = corrupted_words.size();
+    corrupt_next(0, CORRUPT_NEXT_MARKER, 32'h4000_0000);
+    open_frame();
+    number = model.frame_number;
+    schedule_pulse(0, 3, core_edge + 1, 2);
+    next_edges(8);
+    close_frame(1'b0);
+
+    open_frame();
+    schedule_pulse(0, PIXEL, core_edge + 1, 2);
+    schedule_pulse(0, PIXEL + 1, core_edge + 1, 2);
+    next_edges(8);
+    close_frame(1'b0);
+    wait_closed();
+    wait_lanes_quiet();
+
+    first = observed_number(number);
+    later = observed_number((number + 1) % FRAME_NUMBERS);
+    if (first == null || first.hits.size() != 1 || int'(first.hits[0][16:12]) != 3)
+      fail($sformatf("frame %0d does not hold exactly its hit of double column 0", number));
+    if (later == null || later.hits.size() != 2 || int'(later.hits[0][16:12]) != PIXEL || int'(later.hits[1][16:12]) != PIXEL + 1)
+      fail($sformatf("frame %0d does not hold the two hits of double column 0 once each and in order, with %02h applied",
+                     (number + 1) % FRAME_NUMBERS, model.buffer_mask));
+    if (corrupted_words.size() != damaged + 1)
+      fail($sformatf("%0d words failed parity, 1 was placed", corrupted_words.size() - damaged));
   endtask
 
   // MERGE FAULTS
@@ -1448,6 +1581,7 @@
     merge_seven_markers();
     merge_stuck_buffer();
     merge_first_marker();
+    merge_masked_buffers();
     finish_run();
   endtask
 
@@ -1920,6 +2054,8 @@
     end
 
     test_mode_reset();
+    mask_last_buffer();
+    finish_run();
   endtask
 
   // RST_N IN TEST MODE
@@ -2041,6 +2177,8 @@
     for (int f = 0; f < 3; f++)
       traffic_frame(30, 30, 8, 1'b1);
     finish_run();
+    mask_first_buffer();
+    finish_run();
   endtask
 
   // READOUT RESET WHOSE HOLD ENDS AS A FRAME CLOSES
@@ -2225,19 +2363,230 @@
     end
   endfunction
 
+  // BUFFER MASK
+  // Frames with a hit in every double column besides the random ones, the shutter raised again
+  // at each close but the last.
+  task automatic mask_traffic(int frames, int hits);
+    for (int f = 0; f < frames; f++) begin
+      open_frame();
+      for (int d = 0; d < COLUMNS; d++)
+        schedule_pulse(d, (5 * f + 3 * d) % model.pixels, core_edge + 1 + d % 4, 2);
+      random_hits(hits, 16, 6);
+      next_edges(20);
+      close_frame(f < frames - 1);
+    end
+  endtask
+
+  // A write that no soft reset follows changes nothing. BUFFER_MASK reads back without its unused
+  // bits, and every double column is still written and read.
+  task automatic mask_without_reset();
+    spi_write(ADDR_BUFFER_MASK, 16'hFF5A);
+    spi_read(ADDR_BUFFER_MASK);
+    spi_read(ADDR_REVISION);
+    spi_read(ADDR_CHIP_ID);
+    mask_traffic(2, 16);
+  endtask
+
+  // EVERY BUFFER MASKED, THEN RST_N
+  // Nothing is written or read, so the lanes carry idle words after the training pairs, and eight
+  // frames with every pixel hit, which would fill any buffer that took them, leave buf_full low.
+  // rst_n then clears the mask, and every buffer is read again.
+  task automatic mask_every_buffer();
+    longint headers;
+    longint words;
+    longint idle;
+    realtime since;
+    int slots;
+
+    spi_write(ADDR_BUFFER_MASK, 16'h00FF);
+    spi_write(ADDR_SOFT_RESET, 16'h0002);
+    spi_read(ADDR_BUFFER_MASK);
+    wait (!lanes.retrain_expected);
+    next_edges(1);
+    headers = lanes.header_count;
+    words = lanes.words_sent;
+    idle = lanes.idle_count;
+    since = $realtime;
+    buf_full_seen = 1'b0;
+    for (int f = 0; f < 8; f++) begin
+      open_frame();
+      all_pixels_pulse(core_edge + 1, 2);
+      next_edges(6);
+      close_frame(f < 7);
+    end
+    wait_closed();
+    spi_read_expect(ADDR_STATUS, 16'h0000);
+    slots = int'(($realtime - since) / (READOUT_CYCLES_PER_WORD * READOUT_PERIOD_NS));
+    if (lanes.header_count != headers || lanes.words_sent != words)
+      fail($sformatf("%0d headers and %0d words on the lanes with every buffer masked", lanes.header_count - headers, lanes.words_sent - words));
+    if (lanes.idle_count - idle < slots - 8)
+      fail($sformatf("%0d idle words on the lanes in %0d word slots with every buffer masked", lanes.idle_count - idle, slots));
+    if (buf_full_seen)
+      fail("buf_full rose with every buffer masked");
+
+    reset_chip();
+    spi_read_expect(ADDR_BUFFER_MASK, 16'h0000);
+    mask_traffic(2, 16);
+  endtask
+
+  // MASK CLEARED BY RST_N IN TEST MODE
+  // A pulse with no clock edge in it starts no buffer hold, so neither applied copy reloads after
+  // it and rst_n alone must clear both. 01 is applied first, and every double column must be read
+  // after the pulse.
+  task automatic mask_reset_in_test_mode();
+    spi_write(ADDR_BUFFER_MASK, 16'h0001);
+    spi_write(ADDR_SOFT_RESET, 16'h0002);
+    until_edge(last_spi_core_edge + longint'(HOLD_MAX_NS / core_period_ns) + 1);
+    mask_traffic(1, 8);
+    wait_closed();
+    wait_lanes_quiet();
+    check_applied_mask("with 01 applied");
+
+    test_mode = 1'b1;
+    next_edges(4);
+    pulse_reset_in_test_mode();
+    next_edges(4);
+    test_mode = 1'b0;
+    spi_read_expect(ADDR_BUFFER_MASK, 16'h0000);
+    mask_traffic(1, 8);
+  endtask
+
+  // BUFFER 0 DEAD, MASKED BY A READOUT SOFT RESET
+  // No header leaves while every word of buffer 0 fails parity. BUFFER_MASK = 01 and a readout
+  // soft reset in mid-traffic leave it out: the header then waits for buffer 1, and the frames
+  // after the hold arrive without double column 0. Buffer 0 is never read again, so
+  // PARITY_ERRORS stays at 0 after the reset.
+  task automatic mask_first_buffer();
+    longint headers;
+
+    wait_closed();
+    wait_lanes_quiet();
+    corrupt_next(0, CORRUPT_NEXT_WORD, 32'h0001_0000, 1 << 20);
+    headers = lanes.header_count;
+    mask_traffic(2, 16);
+    spi_write(ADDR_BUFFER_MASK, 16'h0001);
+    if (lanes.header_count != headers)
+      fail($sformatf("header of frame %0d on the lanes while buffer 0 fails every word", lanes.last_header_number));
+
+    open_frame();
+    random_hits(30, 20, 8);
+    next_edges(10);
+    spi_write(ADDR_SOFT_RESET, 16'h0002);
+    close_frame(1'b1);
+    spi_read(ADDR_BUFFER_MASK);
+    mask_traffic(3, 16);
+    wait_closed();
+    wait_lanes_quiet();
+    spi_read_expect(ADDR_PARITY_ERRORS, 16'd0);
+    corrupt_stop(0);
+  endtask
+
+  // BUFFER 7 DEAD, MASKED BY A CORE SOFT RESET
+  // The drain stops at buffer 7 in the first frame. BUFFER_MASK = 80 and a core soft reset in
+  // mid-traffic leave it out, and the frames from 0 on arrive without double column 7. Eight
+  // frames with column 7 fully hit, which would fill its buffer if it were written, then leave
+  // buf_full and STATUS[7] low.
+  task automatic mask_last_buffer();
+    wait_closed();
+    wait_lanes_quiet();
+    corrupt_next(7, CORRUPT_NEXT_WORD, 32'h0001_0000, 1 << 20);
+    mask_traffic(2, 16);
+    spi_write(ADDR_BUFFER_MASK, 16'h0080);
+
+    open_frame();
+    random_hits(30, 20, 10);
+    next_edges(10);
+    spi_write(ADDR_SOFT_RESET, 16'h0001);
+    shutter = 1'b0;
+    spi_read(ADDR_BUFFER_MASK);
+    wait_closed();
+    model.set_frame_number(0, 1'b0);
+
+    buf_full_seen = 1'b0;
+    for (int f = 0; f < 8; f++) begin
+      open_frame();
+      all_pixels_pulse(core_edge + 1, 2, 7);
+      random_hits(6, 4, 3);
+      next_edges(6);
+      close_frame(f < 7);
+    end
+    wait_closed();
+    spi_read_expect(ADDR_STATUS, 16'h0000);
+    if (buf_full_seen)
+      fail("buf_full rose with buffer 7 masked");
+    wait_lanes_quiet();
+    corrupt_stop(7);
+  endtask
+
+  // DEAD BUFFER LEFT OUT
+  // Buffer 3 fails every word, so the drain stops after the parts of buffers 0 to 2 of the first
+  // frame and sends nothing more. BUFFER_MASK = 18 and a readout soft reset in mid-traffic leave
+  // out buffers 3 and 4, and the readout resumes without them.
+  task automatic merge_masked_buffers();
+    localparam int DEAD = 3;
+    frame_record first;
+    longint headers;
+    longint words;
+    int number;
+    int before_dead = 0;
+
+    wait_closed();
+    wait_lanes_quiet();
+    corrupt_next(DEAD, CORRUPT_NEXT_WORD, 32'h0001_0000, 1 << 20);
+    headers = lanes.header_count;
+    for (int f = 0; f < 2; f++) begin
+      open_frame();
+      if (f == 0)
+        number = model.frame_number;
+      for (int d = 0; d < COLUMNS; d++)
+        schedule_pulse(d, 2 * d + f, core_edge + 1 + d % 3, 2);
+      next_edges(8);
+      close_frame(f == 0);
+    end
+    next_edges(200);
+
+    first = null;
+    foreach (expected_frames[k])
+      if (expected_frames[k].number == number)
+        first = expected_frames[k];
+    if (first != null)
+      foreach (first.hits[i])
+        if (int'(first.hits[i].word[19:17]) < DEAD)
+          before_dead++;
+    if (lanes.header_count != headers + 1 || current == null || current.number != number || current.hits.size() != before_dead)
+      fail($sformatf("lanes went past buffer %0d of frame %0d, which fails every word (%0d headers, %0d hits)",
+                     DEAD, number, lanes.header_count - headers, current == null ? -1 : current.hits.size()));
+    words = lanes.words_sent;
+    spi_write(ADDR_BUFFER_MASK, 16'h0018);
+    if (lanes.words_sent != words)
+      fail($sformatf("%0d words on the lanes while the drain waits at buffer %0d", lanes.words_sent - words, DEAD));
+
+    open_frame();
+    random_hits(24, 20, 6);
+    next_edges(10);
+    spi_write(ADDR_SOFT_RESET, 16'h0002);
+    close_frame(1'b1);
+    spi_read(ADDR_BUFFER_MASK);
+    mask_traffic(3, 16);
+    wait_closed();
+    wait_lanes_quiet();
+    spi_read_expect(ADDR_PARITY_ERRORS, 16'd0);
+    corrupt_stop(DEAD);
+  endtask
+
   // WATCHDOG
   // About twice the simulated time of each run.
   function automatic real run_limit_ns(string name);
     case (name)
       "workload": return 150.0e3;
       "full_frame": return 60.0e3;
-      "resets_core": return 100.0e3;
-      "resets_readout": return 60.0e3;
+      "resets_core": return 120.0e3;
+      "resets_readout": return 90.0e3;
       "back_pressure": return 300.0e3;
       "spi": return 200.0e3;
       "config": return 800.0e3;
       "counters": return 300.0e3;
-      "single_hit": return 30.0e3;
+      "single_hit": return 60.0e3;
       "parity": return 60.0e3;
       "hold_edge": return 120.0e3;
       "merge": return 200.0e3;
