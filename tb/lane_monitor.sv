module lane_monitor (
  input logic       lane_clk,
  input logic [7:0] lane_data,
  input logic       rst_n,
  input logic       test_mode
);

  import tb_pkg::*;
  import scoreboard_pkg::*;

  typedef enum int {LANES_RESET, LANES_SEARCH, LANES_TRAINING, LANES_WORDS, LANES_TEST} lane_state_t;

  typedef struct {
    logic [39:0] pair;
    longint first_byte;
  } held_pair_t;

  localparam logic [39:0] PATTERN = TRAINING_PAIR;
  localparam real TRAINING_TIMEOUT_NS = 3000.0;
  localparam int RESET_ZERO_BYTES = 8;              // most of a 16-cycle readout reset, in readout cycles

  lane_state_t state = LANES_RESET;
  longint byte_count = 0;
  logic [7:0] recent [5];                           // last five bytes, newest at 4
  longint nonzero_bytes[$];                         // indices of the latest non-zero bytes
  int phase = 0;
  logic [39:0] pair = 40'd0;
  longint pair_first_byte = 0;
  int training_count = 0;
  int search_nonzero = 0;
  realtime search_since = 0;
  bit search_late_reported = 1'b0;
  bit training_cut = 1'b0;                          // test mode hid the start of the training

  // RETRAINING AFTER A READOUT SOFT RESET
  bit retrain_expected = 1'b0;
  realtime retrain_deadline = 0;
  held_pair_t held[$];

  // STATISTICS
  longint pair_count = 0;
  longint words_sent = 0;                           // hits and headers
  longint idle_count = 0;
  realtime last_word_time = 0;
  longint header_count = 0;
  int last_header_number = -1;

  // THROUGHPUT WINDOW
  int measure_from = -1;
  int measure_to = -1;
  longint word_slots = 0;                           // words of any kind, two per pair
  longint measure_first_slot = -1;
  longint measure_last_slot = -1;
  longint measure_words_before = 0;
  longint measure_words_after = 0;
  longint measure_idle_before = 0;
  longint measure_idle_after = 0;

  initial
    foreach (recent[i])
      recent[i] = 8'h00;

  // CONTROL FROM THE TESTS
  function automatic void expect_retraining();
    retrain_expected = 1'b1;
    retrain_deadline = $realtime + TRAINING_TIMEOUT_NS;
  endfunction

  function automatic void measure_frames(int from_frame, int to_frame);
    measure_from = from_frame;
    measure_to = to_frame;
  endfunction

  function automatic real cycles_per_word();
    longint words = measure_words_after - measure_words_before;
    if (measure_first_slot < 0 || measure_last_slot < measure_first_slot || words <= 0)
      return -1.0;
    return 2.5 * real'(measure_last_slot - measure_first_slot + 1) / real'(words);
  endfunction

  function automatic longint idle_in_window();
    return measure_idle_after - measure_idle_before;
  endfunction

  // WORDS
  function automatic void take_word(logic [19:0] word);
    int frame;
    word_slots++;
    if (word[3:0] != 4'd0) begin
      words_sent++;
      last_word_time = $realtime;
      lane_hit(word);
    end else begin
      case (word[19:16])
        TYPE_IDLE: begin
          idle_count++;
          if (word != 20'd0)
            fail($sformatf("idle word %05h has a payload", word));
        end
        TYPE_HEADER: begin
          words_sent++;
          last_word_time = $realtime;
          if (word[15:14] != 2'd0)
            fail($sformatf("header %05h has bits 15:14 set", word));
          frame = int'(word[13:4]);
          header_count++;
          last_header_number = frame;
          if (frame == measure_from && measure_first_slot < 0) begin
            measure_first_slot = word_slots;
            measure_words_before = words_sent - 1;
            measure_idle_before = idle_count;
          end
          lane_header(frame);
        end
        TYPE_MARKER: fail($sformatf("end-of-frame marker %05h on the lanes", word));
        TYPE_TRAIN_A, TYPE_TRAIN_B: fail($sformatf("training word %05h outside the training pairs", word));
        default: fail($sformatf("control word %05h of an unused type", word));
      endcase
    end
    if (word != 20'd0 && measure_first_slot >= 0 && current != null && current.number == measure_to) begin
      measure_last_slot = word_slots;
      measure_words_after = words_sent;
      measure_idle_after = idle_count;
    end
  endfunction

  function automatic void take_pair(logic [39:0] value);
    if (state == LANES_TRAINING) begin
      if (value == PATTERN) begin
        training_count++;
        if (training_count == TRAINING_PAIRS + 1)
          fail($sformatf("more than %0d training pairs", TRAINING_PAIRS));
        return;
      end
      if (training_count != TRAINING_PAIRS && !(training_cut && training_count < TRAINING_PAIRS))
        fail($sformatf("%0d training pairs after reset, expected %0d", training_count, TRAINING_PAIRS));
      state = LANES_WORDS;
    end
    pair_count++;
    take_word(value[19:0]);
    take_word(value[39:20]);
  endfunction

  // Pairs decoded in the old phase are released once the reset point is
  // known. The pair that holds the last non-zero byte before the training
  // may have been cut by the reset, so it is dropped with all after it.
  function automatic void release_held(longint training_first_byte);
    longint last_data = -1;
    foreach (nonzero_bytes[i])
      if (nonzero_bytes[i] < training_first_byte && nonzero_bytes[i] > last_data)
        last_data = nonzero_bytes[i];
    foreach (held[i])
      if (held[i].first_byte + 4 < last_data)
        take_pair(held[i].pair);
    held.delete();
    if (training_first_byte - 1 - last_data < RESET_ZERO_BYTES)
      fail($sformatf("only %0d zero bytes on the lanes before the training pairs of a readout reset",
                     training_first_byte - 1 - last_data));
  endfunction

  function automatic bit training_in_recent();
    return {recent[4], recent[3], recent[2], recent[1], recent[0]} == PATTERN;
  endfunction

  function automatic void start_training();
    state = LANES_TRAINING;
    training_count = 1;
    phase = 0;
    lanes_retrained();
  endfunction

  // RESET
  always @(negedge rst_n) begin
    scoreboard_pkg::chip_reset();
    state = LANES_RESET;
    retrain_expected = 1'b0;
    held.delete();
  end

  always @(posedge rst_n) begin
    foreach (recent[i])
      recent[i] = 8'h00;
    state = LANES_SEARCH;
    training_cut = test_mode;
    search_nonzero = 0;
    search_since = $realtime;
    search_late_reported = 1'b0;
    phase = 0;
  end

  // BYTES
  // In test mode the lanes carry the scan outputs instead of words, so the
  // words are given up until the next reset, and during a search the bytes
  // count as zeros.
  always @(posedge lane_clk) begin
    logic [7:0] value;
    value = lane_data;

    if (test_mode) begin
      if (checks_enabled && value[7:4] !== 4'h0)
        fail($sformatf("lane_data[7:4] is %h in test mode", value[7:4]));
      if (checks_enabled && !rst_n && value[3:0] !== 4'h0)
        fail($sformatf("lane_data[3:0] is %h in test mode with every scan flop in reset", value[3:0]));
      value = 8'h00;
      if (state == LANES_TRAINING || state == LANES_WORDS) begin
        close_current(1'b1);
        held.delete();
        retrain_expected = 1'b0;
        state = LANES_TEST;
      end else if (state == LANES_SEARCH) begin
        training_cut = 1'b1;
      end
    end

    if (state == LANES_TEST) begin
      // nothing to decode until rst_n
    end else if (state == LANES_RESET) begin
      if (checks_enabled && value !== 8'h00)
        fail($sformatf("lanes carry %02h while rst_n is low", value));
    end else begin
      if (checks_enabled && $isunknown(value))
        fail($sformatf("lanes carry %02h after reset", value));
      byte_count++;
      for (int i = 0; i < 4; i++)
        recent[i] = recent[i + 1];
      recent[4] = value;
      if (value != 8'h00) begin
        nonzero_bytes.push_back(byte_count);
        if (nonzero_bytes.size() > 16)
          void'(nonzero_bytes.pop_front());
      end

      case (state)
        LANES_SEARCH: begin
          if (value != 8'h00)
            search_nonzero++;
          if (training_in_recent()) begin
            // A pair cut by the end of test mode leaves at most four bytes.
            if (search_nonzero != 5 && !(training_cut && search_nonzero < 10))
              fail($sformatf("%0d non-zero bytes on the lanes before the first training pair", search_nonzero - 5));
            start_training();
          end else if (!search_late_reported && $realtime - search_since > TRAINING_TIMEOUT_NS) begin
            fail("no training pair after rst_n");
            search_late_reported = 1'b1;
          end
        end
        default: begin
          if (retrain_expected && training_in_recent()) begin
            release_held(byte_count - 4);
            retrain_expected = 1'b0;
            start_training();
          end else begin
            if (phase == 0)
              pair_first_byte = byte_count;
            pair[8 * phase +: 8] = value;
            phase++;
            if (phase == 5) begin
              phase = 0;
              if (retrain_expected) begin
                held.push_back('{pair: pair, first_byte: pair_first_byte});
                if ($realtime > retrain_deadline) begin
                  fail("no training pairs after a readout soft reset");
                  retrain_expected = 1'b0;
                  foreach (held[i])
                    take_pair(held[i].pair);
                  held.delete();
                end
              end else begin
                take_pair(pair);
              end
            end
          end
        end
      endcase
    end
  end

endmodule
