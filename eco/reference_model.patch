--- a/tb/reference_model.sv	2026-12-21 21:17:18.954977375 +0000
+++ b/tb/reference_model.sv	2026-12-21 21:17:30.821957490 +0000
@@ -18,6 +18,11 @@
   bit chain [COLUMNS][MAX_CHAIN_BITS];
   int tot_divider = 0;
 
+  // APPLIED BUFFER MASK
+  // A masked double column writes nothing into its buffer, so its part of every frame is empty.
+  // With every buffer masked the drain sends no header, and no frame is expected on the lanes.
+  logic [COLUMNS-1:0] buffer_mask = '0;
+
   // RESET SYNCHRONIZER AND FRAME STATE
   bit reset_first = 1'b0;
   bit reset_second = 1'b0;
@@ -273,7 +278,7 @@
 
     for (int d = 0; d < COLUMNS; d++) begin
       for (int i = 0; i < pixels; i++) begin
-        if (recorded[d][i]) begin
+        if (recorded[d][i] && !buffer_mask[d]) begin
           entry.tot_low = tot_low(ticks[d][i]);
           entry.tot_high = tot_high(ticks[d][i]);
           entry.word = hit_word(d, i, toa_count[d][i], entry.tot_low);
@@ -287,6 +292,13 @@
     hold_possible_until = core_edge + longint'(HOLD_MAX_NS / core_period_ns) + 2;
   endfunction
 
+  // Either soft reset applies BUFFER_MASK to both sides during its hold. Frames that opened
+  // before the hold are lost to it, so every frame that the model closes from the request on
+  // is predicted with the new mask.
+  function automatic void apply_buffer_mask(logic [COLUMNS-1:0] value);
+    buffer_mask = value;
+  endfunction
+
   function automatic void set_frame_number(int number, bit opened);
     frame_number = number;
     opened_since_reset = opened;
@@ -316,6 +328,7 @@
     reset_second = 1'b0;
     clear_chain();
     tot_divider = 0;
+    buffer_mask = '0;
     hold_in_reset();
     note_history();
   end
@@ -346,6 +359,8 @@
   function automatic void push_frame(frame_kind_t kind, realtime earliest, realtime latest);
     frame_record frame = new;
     hit_expect_t entry;
+    if (&buffer_mask)
+      return;
     frame.kind = kind;
     frame.number = number_known ? frame_number : -1;
     frame.open_earliest = earliest;
@@ -353,7 +368,7 @@
     if (kind == FRAME_CERTAIN) begin
       for (int d = 0; d < COLUMNS; d++) begin
         for (int i = 0; i < pixels; i++) begin
-          if (hit[d][i]) begin
+          if (hit[d][i] && !buffer_mask[d]) begin
             entry.tot_low = tot_low(tot_ticks[d][i]);
             entry.tot_high = tot_high(tot_ticks[d][i]);
             entry.word = hit_word(d, i, toa[d][i], entry.tot_low);
