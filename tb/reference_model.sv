module reference_model (
  input logic clk_core,
  input logic rst_n,
  input logic test_mode,
  input logic shutter,
  input logic test_pulse,
  input logic buf_full
);

  import tb_pkg::*;
  import scoreboard_pkg::*;

  // MATRIX
  int rows = 0;
  int pixels = 0;

  // CONFIGURATION
  bit chain [COLUMNS][MAX_CHAIN_BITS];
  int tot_divider = 0;

  // RESET SYNCHRONIZER AND FRAME STATE
  bit reset_first = 1'b0;
  bit reset_second = 1'b0;
  bit shutter_first = 1'b0;
  bit shutter_sync = 1'b0;
  bit frame_open = 1'b0;
  bit column_done [COLUMNS];
  bit draining = 1'b0;
  int frame_number = 0;
  int number_before_open = 0;
  bit opened_since_reset = 1'b0;
  bit opened_before_open = 1'b0;
  bit number_known = 1'b1;
  longint open_edge = -100;
  longint done_edge = -100;
  longint close_edge = -100;
  longint earliest_open_edge = 0;
  realtime open_time = 0;

  // PIXELS
  bit disc_first [COLUMNS][MAX_PIXELS];
  bit disc_sync [COLUMNS][MAX_PIXELS];
  bit disc_last [COLUMNS][MAX_PIXELS];
  bit hit [COLUMNS][MAX_PIXELS];
  bit tot_stopped [COLUMNS][MAX_PIXELS];
  int toa [COLUMNS][MAX_PIXELS];
  int tot_ticks [COLUMNS][MAX_PIXELS];              // later edges with the discriminator high
  bit test_active [COLUMNS][MAX_PIXELS];

  // CERTAINTY
  // The model follows the chip edge by edge while no column can be stalled.
  // A full buffer, a buffer hold or a soft reset makes the next frame open at
  // a time the pins do not show, and the model waits until the pins prove
  // the state again.
  bit certain = 1'b1;
  bit reset_pending = 1'b0;
  longint reset_deadline = 0;
  longint hold_possible_until = -1;
  bit pulse_maybe = 1'b0;
  realtime pulse_start = 0;
  bit allow_uncertain_hits = 1'b0;
  bit resync_blocked = 1'b0;                        // a test that makes its own expected frames
  bit buf_full_sample = 1'b0;
  int buf_full_low_edges = 0;
  int shutter_low_edges = 0;
  int shutter_high_edges = 0;

  // DISCRIMINATORS AFTER A CORE SOFT RESET
  // The pins do not show the edge at which a core soft reset ends, so every
  // discriminator is logged from the request on and the first frame after
  // the reset is predicted once a test has found the edge that opened it.
  localparam int RELEASE_LOG_EDGES = 160;
  typedef bit [COLUMNS * MAX_PIXELS - 1:0] disc_vector_t;
  disc_vector_t release_log[$];
  longint release_log_first = -1;                   // edge of the first sample

  // REGISTER HISTORY FOR READ-BACK
  typedef struct {
    realtime at;
    int frame;
    bit open;
    bit shutter;
    bit known;
  } status_t;
  status_t register_history[$];

  initial begin
    foreach (column_done[d])
      column_done[d] = 1'b1;
    clear_pixels(1'b1);
    clear_chain();
  end

  // SIZE FROM THE FRONT ENDS
  initial begin
    #0.001;
    pixels = (frontend_count + unplaced_count) / COLUMNS;
    rows = pixels / 2;
    if (pixels * COLUMNS != frontend_count + unplaced_count || (rows != 12 && rows != 16))
      fail($sformatf("%0d front ends found, not 16 x 12 or 16 x 16", frontend_count + unplaced_count));
    if (sram_count != COLUMNS)
      fail($sformatf("%0d hit buffers found, not %0d", sram_count, COLUMNS));
  end

  function automatic void check_places();
    for (int d = 0; d < COLUMNS; d++)
      for (int i = 0; i < pixels; i++)
        if (!frontend_seen[d][i])
          fail($sformatf("no front end at double column %0d pixel %0d", d, i));
  endfunction

  // FUNCTIONS
  function automatic void clear_pixels(bit with_sync);
    for (int d = 0; d < COLUMNS; d++) begin
      for (int i = 0; i < MAX_PIXELS; i++) begin
        hit[d][i] = 1'b0;
        tot_stopped[d][i] = 1'b0;
        toa[d][i] = 0;
        tot_ticks[d][i] = 0;
        if (with_sync) begin
          disc_first[d][i] = 1'b0;
          disc_sync[d][i] = 1'b0;
          disc_last[d][i] = 1'b0;
          test_active[d][i] = 1'b0;
        end
      end
    end
  endfunction

  function automatic void clear_chain();
    for (int d = 0; d < COLUMNS; d++)
      for (int b = 0; b < MAX_CHAIN_BITS; b++)
        chain[d][b] = 1'b0;
  endfunction

  function automatic bit masked(int d, int i);
    return chain[d][CONFIG_FIELDS * i + 4];
  endfunction

  function automatic logic [3:0] trim(int d, int i);
    return {chain[d][CONFIG_FIELDS * i + 3], chain[d][CONFIG_FIELDS * i + 2], chain[d][CONFIG_FIELDS * i + 1], chain[d][CONFIG_FIELDS * i]};
  endfunction

  function automatic logic [7:0] config_out();
    logic [7:0] bits;
    for (int d = 0; d < COLUMNS; d++)
      bits[d] = chain[d][CONFIG_FIELDS * pixels - 1];
    return bits;
  endfunction

  function automatic void config_shift(logic [7:0] bits);
    for (int d = 0; d < COLUMNS; d++) begin
      for (int b = CONFIG_FIELDS * pixels - 1; b > 0; b--)
        chain[d][b] = chain[d][b - 1];
      chain[d][0] = bits[d];
    end
  endfunction

  function automatic int tot_low(int ticks);
    int value = 1 + (ticks >> tot_divider);
    return value > TOT_LIMIT ? TOT_LIMIT : value;
  endfunction

  function automatic int tot_high(int ticks);
    int value = 1 + ((ticks + (1 << tot_divider) - 1) >> tot_divider);
    return value > TOT_LIMIT ? TOT_LIMIT : value;
  endfunction

  function automatic void note_history();
    status_t entry;
    entry.at = $realtime;
    entry.frame = frame_number;
    entry.open = frame_open;
    entry.shutter = shutter_sync;
    entry.known = certain && number_known;
    if (register_history.size() > 0 && register_history[$].frame == entry.frame && register_history[$].open == entry.open
        && register_history[$].shutter == entry.shutter && register_history[$].known == entry.known)
      return;
    register_history.push_back(entry);
  endfunction

  // Values that FRAME, STATUS[8] or STATUS[9] may show when captured between
  // the two times. Field 0 is the frame number, 1 frame open, 2 the shutter.
  function automatic bit register_may_read(int field, int value, realtime from, realtime to);
    int start = 0;
    for (int k = 0; k < register_history.size(); k++)
      if (register_history[k].at <= from)
        start = k;
    for (int k = start; k < register_history.size() && register_history[k].at <= to; k++) begin
      if (!register_history[k].known)
        return 1'b1;
      case (field)
        0: if (register_history[k].frame == value) return 1'b1;
        1: if (register_history[k].open == value) return 1'b1;
        default: if (register_history[k].shutter == value) return 1'b1;
      endcase
    end
    return 1'b0;
  endfunction

  // A frame that opened after the given edge and has been open long enough
  // that a stall seen late at buf_full can no longer move its opening.
  function automatic bit open_since(longint after_edge);
    return certain && frame_open && open_edge > after_edge && core_edge - open_edge >= 5;
  endfunction

  function automatic bit closed_and_done();
    return certain && !frame_open && !draining && core_edge - done_edge > 4;
  endfunction

  // CONTROL FROM THE TESTS
  function automatic void core_reset_request();
    certain = 1'b0;
    reset_pending = 1'b1;
    reset_deadline = core_edge + READ_CAPTURE_CYCLES + SOFT_RESET_CYCLES + 16;
    pulse_maybe = 1'b0;
    frame_open = 1'b0;
    draining = 1'b0;
    frame_number = 0;
    opened_since_reset = 1'b0;
    number_known = 1'b0;
    clear_pixels(1'b0);
    release_log.delete();
    release_log_first = core_edge + 1;
    note_history();
  endfunction

  // The frame that opened at edge open_at after a core soft reset and closed
  // at edge close_at. Every pixel's synchronizer is clear after the edge
  // three before the opening, which is the last edge in reset.
  function automatic void release_frame(longint open_at, longint close_at, ref hit_expect_t hits[$]);
    bit first [COLUMNS][MAX_PIXELS];
    bit sync [COLUMNS][MAX_PIXELS];
    bit last [COLUMNS][MAX_PIXELS];
    bit recorded [COLUMNS][MAX_PIXELS];
    bit stopped [COLUMNS][MAX_PIXELS];
    int toa_count [COLUMNS][MAX_PIXELS];
    int ticks [COLUMNS][MAX_PIXELS];
    disc_vector_t sample;
    longint index;
    hit_expect_t entry;

    hits.delete();
    if (release_log_first < 0 || open_at - 2 < release_log_first || close_at - release_log_first >= release_log.size()) begin
      fail($sformatf("bench: edges %0d to %0d are not in the log after the core soft reset", open_at - 2, close_at));
      return;
    end
    for (int d = 0; d < COLUMNS; d++) begin
      for (int i = 0; i < MAX_PIXELS; i++) begin
        first[d][i] = 1'b0;
        sync[d][i] = 1'b0;
        last[d][i] = 1'b0;
        recorded[d][i] = 1'b0;
        stopped[d][i] = 1'b0;
        toa_count[d][i] = 0;
        ticks[d][i] = 0;
      end
    end

    for (longint e = open_at - 2; e <= close_at; e++) begin
      index = e - release_log_first;
      sample = release_log[index];
      for (int d = 0; d < COLUMNS; d++) begin
        for (int i = 0; i < pixels; i++) begin
          if (e > open_at)
            pixel_open_edge(sync[d][i], last[d][i], masked(d, i), recorded[d][i], toa_count[d][i], ticks[d][i], stopped[d][i]);
          last[d][i] = sync[d][i];
          sync[d][i] = first[d][i];
          first[d][i] = sample[MAX_PIXELS * d + i];
        end
      end
    end

    for (int d = 0; d < COLUMNS; d++) begin
      for (int i = 0; i < pixels; i++) begin
        if (recorded[d][i]) begin
          entry.tot_low = tot_low(ticks[d][i]);
          entry.tot_high = tot_high(ticks[d][i]);
          entry.word = hit_word(d, i, toa_count[d][i], entry.tot_low);
          hits.push_back(entry);
        end
      end
    end
  endfunction

  function automatic void readout_reset_request();
    hold_possible_until = core_edge + longint'(HOLD_MAX_NS / core_period_ns) + 2;
  endfunction

  function automatic void set_frame_number(int number, bit opened);
    frame_number = number;
    opened_since_reset = opened;
    number_known = 1'b1;
    note_history();
  endfunction

  // TEST CHARGE, AT THE FRONT ENDS AND EXPECTED AT EACH UNMASKED ONE
  always @(posedge test_pulse) begin
    test_charge = 1'b1;
    for (int d = 0; d < COLUMNS; d++)
      for (int i = 0; i < pixels; i++)
        if (!masked(d, i))
          test_active[d][i] = 1'b1;
    #(test_width_ns);
    test_charge = 1'b0;
    for (int d = 0; d < COLUMNS; d++)
      for (int i = 0; i < MAX_PIXELS; i++)
        test_active[d][i] = 1'b0;
  end

  // CHIP RESET
  // rst_n clears every register at once. In test mode it is also released at
  // once, so a pulse between two core edges must still clear the model.
  always @(negedge rst_n) begin
    reset_first = 1'b0;
    reset_second = 1'b0;
    clear_chain();
    tot_divider = 0;
    hold_in_reset();
    note_history();
  end

  always @(negedge clk_core)
    buf_full_sample = buf_full;

  // Registers held in reset by rst_n.
  function automatic void hold_in_reset();
    shutter_first = 1'b0;
    shutter_sync = 1'b0;
    frame_open = 1'b0;
    foreach (column_done[d])
      column_done[d] = 1'b1;
    draining = 1'b0;
    frame_number = 0;
    opened_since_reset = 1'b0;
    number_known = 1'b1;
    certain = 1'b1;
    reset_pending = 1'b0;
    pulse_maybe = 1'b0;
    hold_possible_until = -1;
    done_edge = core_edge - 8;
    clear_pixels(1'b1);
  endfunction

  // FRAME PUSHES
  function automatic void push_frame(frame_kind_t kind, realtime earliest, realtime latest);
    frame_record frame = new;
    hit_expect_t entry;
    frame.kind = kind;
    frame.number = number_known ? frame_number : -1;
    frame.open_earliest = earliest;
    frame.open_latest = latest;
    if (kind == FRAME_CERTAIN) begin
      for (int d = 0; d < COLUMNS; d++) begin
        for (int i = 0; i < pixels; i++) begin
          if (hit[d][i]) begin
            entry.tot_low = tot_low(tot_ticks[d][i]);
            entry.tot_high = tot_high(tot_ticks[d][i]);
            entry.word = hit_word(d, i, toa[d][i], entry.tot_low);
            frame.hits.push_back(entry);
          end
        end
      end
    end
    expect_frame(frame);
  endfunction

  function automatic void go_uncertain();
    certain = 1'b0;
    if (frame_open) begin
      // The open predicted a few edges ago may not have happened yet.
      for (int d = 0; d < COLUMNS; d++)
        for (int i = 0; i < pixels; i++)
          if (hit[d][i] && !allow_uncertain_hits)
            fail($sformatf("bench: hit in double column %0d pixel %0d placed before the open was confirmed", d, i));
      frame_open = 1'b0;
      frame_number = number_before_open;
      opened_since_reset = opened_before_open;
      pulse_maybe = 1'b1;
      pulse_start = open_time;
    end else if (shutter_sync) begin
      pulse_maybe = 1'b1;
      pulse_start = $realtime;
    end
    note_history();
  endfunction

  // ONE EDGE
  function automatic void sample_discs(ref bit sampled [COLUMNS][MAX_PIXELS]);
    for (int d = 0; d < COLUMNS; d++)
      for (int i = 0; i < MAX_PIXELS; i++)
        sampled[d][i] = disc_level[d][i] || test_active[d][i];
  endfunction

  function automatic void log_discs(const ref bit sampled [COLUMNS][MAX_PIXELS]);
    disc_vector_t sample;
    for (int d = 0; d < COLUMNS; d++)
      for (int i = 0; i < MAX_PIXELS; i++)
        sample[MAX_PIXELS * d + i] = sampled[d][i];
    release_log.push_back(sample);
  endfunction

  function automatic void shift_discs(const ref bit sampled [COLUMNS][MAX_PIXELS]);
    for (int d = 0; d < COLUMNS; d++) begin
      for (int i = 0; i < MAX_PIXELS; i++) begin
        disc_last[d][i] = disc_sync[d][i];
        disc_sync[d][i] = disc_first[d][i];
        disc_first[d][i] = sampled[d][i];
      end
    end
  endfunction

  // An edge of one pixel while the frame is open. The first synchronized
  // rise records the hit, and later edges count TOA and TOT.
  function automatic void pixel_open_edge(bit q, bit last, bit is_masked, inout bit recorded, inout int toa_count,
                                          inout int ticks, inout bit stopped);
    if (recorded) begin
      if (toa_count < TOA_LIMIT)
        toa_count++;
      if (!stopped) begin
        if (q)
          ticks++;
        else
          stopped = 1'b1;
      end
    end else if (q && !last && !is_masked) begin
      recorded = 1'b1;
      toa_count = 0;
      ticks = 0;
      stopped = 1'b0;
    end
  endfunction

  function automatic void exact_edge(bit shutter_pin, const ref bit sampled [COLUMNS][MAX_PIXELS]);
    bit open_before = frame_open;
    bit all_done = 1'b1;
    bit next_open;
    int lowest;

    foreach (column_done[d])
      all_done &= column_done[d];

    // pixels record and count while the frame is open
    if (open_before)
      for (int d = 0; d < COLUMNS; d++)
        for (int i = 0; i < pixels; i++)
          pixel_open_edge(disc_sync[d][i], disc_last[d][i], masked(d, i), hit[d][i], toa[d][i], tot_ticks[d][i], tot_stopped[d][i]);

    // columns send their lowest pending pixel while the frame is closed
    if (!open_before) begin
      for (int d = 0; d < COLUMNS; d++) begin
        lowest = -1;
        for (int i = pixels - 1; i >= 0; i--)
          if (hit[d][i])
            lowest = i;
        if (lowest >= 0) begin
          hit[d][lowest] = 1'b0;
          column_done[d] = 1'b1;
          for (int i = lowest + 1; i < pixels; i++)
            if (hit[d][i])
              column_done[d] = 1'b0;
        end else begin
          column_done[d] = 1'b1;
        end
      end
    end

    // frame state
    next_open = open_before ? shutter_sync : (shutter_sync && all_done);
    if (!open_before && next_open) begin
      foreach (column_done[d])
        column_done[d] = 1'b0;
      number_before_open = frame_number;
      opened_before_open = opened_since_reset;
      if (opened_since_reset)
        frame_number = (frame_number + 1) % FRAME_NUMBERS;
      opened_since_reset = 1'b1;
      open_edge = core_edge;
      open_time = $realtime;
    end
    if (open_before && !next_open) begin
      int most = 0;
      int count;
      close_edge = core_edge;
      for (int d = 0; d < COLUMNS; d++) begin
        count = 0;
        for (int i = 0; i < pixels; i++)
          count += hit[d][i];
        if (count > most)
          most = count;
      end
      earliest_open_edge = core_edge + (most > 0 ? most : 1) + 1;
      push_frame(FRAME_CERTAIN, open_time, open_time);
      draining = 1'b1;
    end
    frame_open = next_open;

    if (draining && !frame_open) begin
      all_done = 1'b1;
      foreach (column_done[d])
        all_done &= column_done[d];
      if (all_done) begin
        draining = 1'b0;
        done_edge = core_edge;
      end
    end

    shutter_sync = shutter_first;
    shutter_first = shutter_pin;
  endfunction

  function automatic void uncertain_edge(bit shutter_pin);
    bit was_high = shutter_sync;
    bit resync_closed;
    bit resync_open;
    int settle = 2 * rows + 8;

    // an edge on an unmasked pixel may be recorded while the frame may be open
    if (!allow_uncertain_hits && (shutter_sync || shutter_first)) begin
      for (int d = 0; d < COLUMNS; d++)
        for (int i = 0; i < pixels; i++)
          if (disc_sync[d][i] && !disc_last[d][i] && !masked(d, i))
            fail($sformatf("bench: discriminator edge at double column %0d pixel %0d while the frame state is unknown", d, i));
    end

    shutter_sync = shutter_first;
    shutter_first = shutter_pin;
    if (!reset_pending) begin
      if (!was_high && shutter_sync) begin
        pulse_maybe = 1'b1;
        pulse_start = $realtime;
      end
      if (was_high && !shutter_sync) begin
        close_edge = core_edge;
        if (pulse_maybe) begin
          number_known = 1'b0;
          push_frame(FRAME_MAYBE, pulse_start, $realtime);
          pulse_maybe = 1'b0;
        end
      end
    end else if (core_edge >= reset_deadline) begin
      reset_pending = 1'b0;
    end

    if (reset_pending || resync_blocked)
      return;
    resync_closed = shutter_low_edges >= settle && buf_full_low_edges >= settle;
    resync_open = shutter_high_edges >= 4 && buf_full_low_edges >= settle && core_edge - close_edge >= settle;
    if (!resync_closed && !resync_open)
      return;

    clear_pixels(1'b0);
    certain = 1'b1;
    draining = 1'b0;
    foreach (column_done[d])
      column_done[d] = 1'b1;
    done_edge = core_edge - 8;
    if (resync_open) begin
      // The pulse surely opened exactly one frame, some edges ago.
      foreach (column_done[d])
        column_done[d] = 1'b0;
      if (pulse_maybe && number_known) begin
        if (opened_since_reset)
          frame_number = (frame_number + 1) % FRAME_NUMBERS;
        opened_since_reset = 1'b1;
      end else if (!pulse_maybe) begin
        number_known = 1'b0;
      end
      frame_open = 1'b1;
      open_edge = core_edge - 8;
      open_time = pulse_start;
      if (earliest_open_edge <= core_edge && $realtime - (core_edge - earliest_open_edge) * core_period_ns > open_time)
        open_time = $realtime - (core_edge - earliest_open_edge) * core_period_ns;
    end else begin
      frame_open = 1'b0;
    end
    pulse_maybe = 1'b0;
  endfunction

  always @(posedge clk_core) begin
    bit active;
    bit shutter_pin;
    bit sampled [COLUMNS][MAX_PIXELS];
    bit stall_possible;

    core_edge++;
    active = reset_second || (test_mode && rst_n);
    reset_second = reset_first & rst_n;
    reset_first = rst_n;
    shutter_pin = shutter;
    sample_discs(sampled);
    if (release_log_first >= 0 && core_edge >= release_log_first && release_log.size() < RELEASE_LOG_EDGES)
      log_discs(sampled);

    if (!active) begin
      hold_in_reset();
    end else begin
      stall_possible = buf_full_sample || core_edge <= hold_possible_until;
      if (certain && stall_possible && (draining || core_edge - done_edge <= 4))
        go_uncertain();

      if (certain)
        exact_edge(shutter_pin, sampled);
      else
        uncertain_edge(shutter_pin);
      shift_discs(sampled);

      buf_full_low_edges = stall_possible ? 0 : buf_full_low_edges + 1;
      shutter_low_edges = shutter_sync ? 0 : shutter_low_edges + 1;
      shutter_high_edges = shutter_sync ? shutter_high_edges + 1 : 0;
    end
    note_history();
  end

endmodule
