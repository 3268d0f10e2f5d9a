package scoreboard_pkg;

  import tb_pkg::*;

  // A certain frame must reach the lanes exactly as predicted. A maybe frame
  // is a shutter pulse that may or may not have opened a frame, and never
  // holds hits. A wildcard frame must arrive, and its hits are checked by
  // the test that made it.
  typedef enum int {FRAME_CERTAIN, FRAME_MAYBE, FRAME_WILDCARD} frame_kind_t;
  typedef enum int {RESET_NONE, RESET_CORE, RESET_READOUT} reset_kind_t;

  typedef struct {
    logic [19:0] word;
    int tot_low;
    int tot_high;
  } hit_expect_t;

  class frame_record;
    int number = -1;                                // -1 while the model cannot count frames
    frame_kind_t kind = FRAME_CERTAIN;
    int order = 0;
    realtime open_earliest = 0;
    realtime open_latest = 0;
    bit dropped = 1'b0;                             // lost to a reset, must not arrive
    bit droppable = 1'b0;                           // may be lost to a reset
    hit_expect_t hits[$];
  endclass

  class observed_frame;
    int number = 0;
    logic [19:0] hits[$];
    frame_record matched;
  endclass

  typedef struct {
    realtime hold_min;
    realtime hold_max;
  } hold_window_t;

  // STATE
  frame_record expected_frames[$];
  observed_frame history[$];
  observed_frame current;
  hold_window_t hold_windows[$];
  bit corruption_applied[$];
  int order_counter = 0;
  int last_number = -1;
  bit continuity_break = 1'b1;
  bit expect_number_zero = 1'b0;
  int maybe_credit = 0;
  int frames_matched = 0;
  int hits_matched = 0;

  reset_kind_t pending_reset = RESET_NONE;
  int pending_order = 0;
  bit restart_pending = 1'b0;                       // the next match fixes the frame the buffers restarted on
  int restart_windows = 0;                          // hold windows that the next match closes

  // EXPECTED FRAMES
  function automatic void expect_frame(frame_record frame);
    hold_window_t window;
    frame.order = order_counter++;
    if (hold_windows.size() > 0) begin
      window = hold_windows[$];
      if (frame.open_latest < window.hold_min)
        frame.dropped = 1'b1;
      else if (frame.open_earliest <= window.hold_max)
        frame.droppable = 1'b1;
    end
    expected_frames.push_back(frame);
  endfunction

  // CORRUPTED WORDS
  // A hit damaged on the read path is dropped by the drain, so it leaves the
  // expected frame of the same number and double column.
  function automatic void remove_corrupted(frame_record frame, int number);
    logic [31:0] data;
    while (corruption_applied.size() < corrupted_words.size())
      corruption_applied.push_back(1'b0);
    foreach (corrupted_words[k]) begin
      data = corrupted_words[k].data;
      if (corruption_applied[k] || data[3:0] == 4'd0 || int'(data[29:20]) != number)
        continue;
      for (int i = 0; i < frame.hits.size(); i++) begin
        if (frame.hits[i].word[19:4] == data[19:4] && int'(data[3:0]) >= frame.hits[i].tot_low && int'(data[3:0]) <= frame.hits[i].tot_high) begin
          frame.hits.delete(i);
          corruption_applied[k] = 1'b1;
          break;
        end
      end
    end
  endfunction

  // COMPARISON
  function automatic void compare_hits(frame_record expected, observed_frame observed, bit truncated);
    int n = observed.hits.size();
    int m = expected.hits.size();
    int shown = 0;
    logic [19:0] word;
    for (int i = 0; i < n && i < m; i++) begin
      word = observed.hits[i];
      if (word[19:4] != expected.hits[i].word[19:4] || int'(word[3:0]) < expected.hits[i].tot_low || int'(word[3:0]) > expected.hits[i].tot_high) begin
        fail($sformatf("frame %0d hit %0d of %0d: lanes have %s, expected %s (tot %0d to %0d)",
                       observed.number, i, m, word_text(word), word_text(expected.hits[i].word),
                       expected.hits[i].tot_low, expected.hits[i].tot_high));
        if (++shown >= 3)
          return;
      end else begin
        hits_matched++;
      end
    end
    if (n > m)
      fail($sformatf("frame %0d has %0d hits on the lanes, expected %0d (first extra %s)",
                     observed.number, n, m, word_text(observed.hits[m])));
    else if (n < m && !truncated)
      fail($sformatf("frame %0d has %0d hits on the lanes, expected %0d (first missing %s)",
                     observed.number, n, m, word_text(expected.hits[n].word)));
  endfunction

  // Pairs one observed frame with the expected frames, in order. Frames lost
  // to a reset and maybe frames that never opened are passed over.
  function automatic void match_frame(observed_frame observed, bit truncated);
    frame_record expected;
    bit has_hits = observed.hits.size() > 0;

    forever begin
      if (expected_frames.size() == 0) begin
        fail($sformatf("frame %0d with %0d hits on the lanes was never opened", observed.number, observed.hits.size()));
        return;
      end
      expected = expected_frames[0];

      if (expected.dropped) begin
        void'(expected_frames.pop_front());
        continue;
      end

      if (expected.number >= 0 && expected.number != observed.number && (expected.droppable || expected.kind == FRAME_MAYBE)) begin
        void'(expected_frames.pop_front());
        continue;
      end

      if (expected.kind == FRAME_MAYBE) begin
        void'(expected_frames.pop_front());
        if (!has_hits) begin
          maybe_credit++;
          observed.matched = expected;
          return;
        end
        continue;
      end

      // An empty maybe frame taken earlier may have been this certain empty frame.
      if (expected.kind == FRAME_CERTAIN && expected.hits.size() == 0 && has_hits && maybe_credit > 0) begin
        maybe_credit--;
        void'(expected_frames.pop_front());
        continue;
      end

      void'(expected_frames.pop_front());
      observed.matched = expected;
      if (expected.number >= 0 && expected.number != observed.number)
        fail($sformatf("frame %0d on the lanes where frame %0d was expected", observed.number, expected.number));
      if (expected.kind == FRAME_CERTAIN) begin
        remove_corrupted(expected, observed.number);
        compare_hits(expected, observed, truncated);
      end
      if (has_hits)
        maybe_credit = 0;
      if (restart_pending) begin
        // A newer reset may already have begun, and its frames keep their marks.
        foreach (expected_frames[i])
          if (pending_reset == RESET_NONE || expected_frames[i].order < pending_order)
            expected_frames[i].droppable = 1'b0;
        repeat (restart_windows)
          void'(hold_windows.pop_front());
        restart_pending = 1'b0;
      end
      frames_matched++;
      return;
    end
  endfunction

  function automatic void close_current(bit truncated);
    if (current == null)
      return;
    if ($test$plusargs("verbose"))
      $display("LANES at %0.1f ns: frame %0d, %0d hits, %0d expected frames waiting, first expected %0d with %0d hits",
               $realtime, current.number, current.hits.size(), expected_frames.size(),
               expected_frames.size() > 0 ? expected_frames[0].number : -2, expected_frames.size() > 0 ? expected_frames[0].hits.size() : -2);
    history.push_back(current);
    match_frame(current, truncated);
    current = null;
  endfunction

  // RESETS
  // Frames still expected when a reset starts are lost, except the one
  // whose header is on the lanes, which may be cut short.
  function automatic void apply_reset();
    close_current(1'b1);
    foreach (expected_frames[i])
      if (expected_frames[i].order < pending_order)
        expected_frames[i].dropped = 1'b1;
    maybe_credit = 0;
    continuity_break = 1'b1;
    restart_pending = pending_reset == RESET_READOUT;
    restart_windows = hold_windows.size();
    pending_reset = RESET_NONE;
  endfunction

  function automatic void chip_reset();
    pending_order = order_counter;
    apply_reset();
    expect_number_zero = 1'b1;
    hold_windows.delete();
  endfunction

  function automatic void soft_reset_begin(reset_kind_t kind, realtime last_edge);
    hold_window_t window;
    pending_reset = kind;
    pending_order = order_counter;
    if (kind == RESET_READOUT) begin
      expect_number_zero = 1'b0;
      window.hold_min = last_edge + HOLD_MIN_CORE_CYCLES * core_period_ns;
      window.hold_max = last_edge + HOLD_MAX_NS;
      hold_windows.push_back(window);
    end
  endfunction

  function automatic void lanes_retrained();
    if (pending_reset == RESET_READOUT)
      apply_reset();
    else
      close_current(1'b1);
    continuity_break = 1'b1;
  endfunction

  // LANE WORDS
  function automatic void lane_header(int number);
    if (pending_reset == RESET_CORE && number == 0) begin
      apply_reset();
      expect_number_zero = 1'b1;
    end
    close_current(1'b0);
    if (expect_number_zero && number != 0)
      fail($sformatf("first header after a core reset is frame %0d, not 0", number));
    else if (!continuity_break && !expect_number_zero && number != (last_number + 1) % FRAME_NUMBERS)
      fail($sformatf("header of frame %0d follows frame %0d", number, last_number));
    expect_number_zero = 1'b0;
    continuity_break = 1'b0;
    last_number = number;
    current = new;
    current.number = number;
  endfunction

  function automatic void lane_hit(logic [19:0] word);
    if (current == null) begin
      fail($sformatf("%s on the lanes before any header", word_text(word)));
      return;
    end
    current.hits.push_back(word);
  endfunction

  // END OF RUN
  function automatic void finish_check();
    close_current(1'b0);
    foreach (expected_frames[i]) begin
      if (expected_frames[i].dropped || expected_frames[i].droppable || expected_frames[i].kind == FRAME_MAYBE)
        continue;
      fail($sformatf("frame %0d with %0d hits never reached the lanes", expected_frames[i].number, expected_frames[i].hits.size()));
    end
    expected_frames.delete();
  endfunction

  function automatic observed_frame find_observed(frame_record expected);
    foreach (history[i])
      if (history[i].matched == expected)
        return history[i];
    return null;
  endfunction

endpackage
