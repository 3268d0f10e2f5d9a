// The kit's cell models, read just before this file, set 1ns/10ps. A simulator
// that carries the directive on would round the 3.125 ns half period of the
// 160 MHz clock to 3.13 ns.
`timescale 1ns/1ps

module viburnum_tb;

  import tb_pkg::*;
  import scoreboard_pkg::*;

  localparam real DRIVE_DELAY_NS = 1.0;             // stimulus moves this long after a core edge
  localparam real LATE_PHASE_NS = 0.05;             // just after an edge

  // PINS
  logic clk_core = 1'b0;
  logic clk_ro = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  logic rst_n = 1'b1;
  logic shutter = 1'b0;
  logic test_pulse = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = 4'd0;
  wire spi_miso;
  wire [7:0] lane_data;
  wire lane_clk;
  wire buf_full;
  wire [2:0] bias;

  viburnum dut (
    .clk_core(clk_core),
    .clk_ro(clk_ro),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .shutter(shutter),
    .test_pulse(test_pulse),
    .lane_data(lane_data),
    .lane_clk(lane_clk),
    .buf_full(buf_full),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .bias(bias)
  );

  reference_model model (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .shutter(shutter),
    .test_pulse(test_pulse),
    .buf_full(buf_full)
  );

  lane_monitor lanes (
    .lane_clk(lane_clk),
    .lane_data(lane_data),
    .rst_n(rst_n),
    .test_mode(test_mode)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;

  // CLOCKS
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(1.37);
    forever #(READOUT_PERIOD_NS / 2.0) clk_ro = ~clk_ro;
  end

  realtime last_core_rise = 0;
  realtime last_readout_rise = 0;

  always @(posedge clk_core)
    last_core_rise = $realtime;

  always @(posedge clk_ro)
    last_readout_rise = $realtime;

  // EDGES AND DISCRIMINATOR EVENTS
  typedef struct {
    longint at;
    int column;
    int pixel;
    bit level;
  } disc_event_t;

  disc_event_t disc_events[$];
  longint disc_free_after [COLUMNS][MAX_PIXELS] = '{default: '{default: 0}};

  task automatic next_edges(int count, real delay_ns = DRIVE_DELAY_NS);
    repeat (count) @(posedge clk_core);
    #(delay_ns);
  endtask

  task automatic until_edge(longint target, real delay_ns = DRIVE_DELAY_NS);
    while (core_edge < target)
      next_edges(1, delay_ns);
  endtask

  // The discriminator rises just after edge rise_edge and is sampled high by
  // the next width edges.
  function automatic void schedule_pulse(int column, int pixel, longint rise_edge, int width);
    disc_events.push_back('{at: rise_edge, column: column, pixel: pixel, level: 1'b1});
    disc_events.push_back('{at: rise_edge + width, column: column, pixel: pixel, level: 1'b0});
    if (rise_edge + width + 1 > disc_free_after[column][pixel])
      disc_free_after[column][pixel] = rise_edge + width + 1;
  endfunction

  // An event with no column drives a front end by its own number.
  always @(posedge clk_core) begin
    #(DRIVE_DELAY_NS);
    for (int k = disc_events.size() - 1; k >= 0; k--) begin
      if (disc_events[k].at <= core_edge) begin
        if (disc_events[k].column < 0)
          placement_level[disc_events[k].pixel] = disc_events[k].level;
        else
          disc_level[disc_events[k].column][disc_events[k].pixel] = disc_events[k].level;
        disc_events.delete(k);
      end
    end
  end

  // Random hits with rises within the next window edges.
  task automatic random_hits(int count, int window, int max_width);
    int order[$];
    int picked = 0;
    int index;
    int column;
    int pixel;
    for (int k = 0; k < COLUMNS * model.pixels; k++)
      order.push_back(k);
    order.shuffle();
    foreach (order[k]) begin
      if (picked >= count)
        break;
      column = order[k] / model.pixels;
      pixel = order[k] % model.pixels;
      if (disc_free_after[column][pixel] > core_edge)
        continue;
      index = $urandom_range(window - 1, 0);
      schedule_pulse(column, pixel, core_edge + 1 + index, 1 + $urandom_range(max_width - 1, 0));
      picked++;
    end
  endtask

  task automatic all_pixels_pulse(longint rise_edge, int width, int only_column = -1);
    for (int d = 0; d < COLUMNS; d++)
      for (int i = 0; i < model.pixels; i++)
        if (only_column < 0 || only_column == d)
          schedule_pulse(d, i, rise_edge, width);
  endtask

  // SHUTTER AND FRAMES
  task automatic shutter_to(bit level, real delay_ns = DRIVE_DELAY_NS);
    next_edges(1, delay_ns);
    shutter = level;
  endtask

  // A frame counts as new once it opened after the last shutter fall.
  longint shutter_fall_edge = 0;

  always @(negedge shutter)
    shutter_fall_edge = core_edge;

  task automatic wait_open(int timeout_edges = 40000);
    longint limit = core_edge + timeout_edges;
    while (!model.open_since(shutter_fall_edge)) begin
      next_edges(1);
      if (core_edge > limit) begin
        fail("no frame opened in time");
        return;
      end
    end
  endtask

  task automatic wait_closed(int timeout_edges = 40000);
    longint limit = core_edge + timeout_edges;
    while (!model.closed_and_done()) begin
      next_edges(1);
      if (core_edge > limit) begin
        fail("frame state not settled in time");
        return;
      end
    end
  endtask

  task automatic open_frame();
    if (!shutter)
      shutter_to(1'b1);
    wait_open();
  endtask

  // The shutter falls, and with again set rises one cycle later.
  task automatic close_frame(bit again, real delay_ns = DRIVE_DELAY_NS);
    shutter_to(1'b0, delay_ns);
    if (again)
      shutter_to(1'b1, delay_ns);
  endtask

  task automatic traffic_frame(int hits, int open_edges, int max_width, bit again);
    open_frame();
    random_hits(hits, open_edges - 2, max_width);
    next_edges(open_edges);
    close_frame(again);
  endtask

  // SPI MASTER
  logic [15:0] scratch_shadow = 16'd0;
  logic [15:0] control_shadow = 16'd0;
  logic [6:0] request_address = 7'd0;
  bit request_valid = 1'b0;
  realtime request_time = 0;
  logic [15:0] request_expected = 16'd0;            // static registers, as they were at the request
  logic [7:0] request_full_allowed = 8'hFF;
  bit request_exact = 1'b0;
  logic [15:0] request_exact_value = 16'd0;
  bit next_read_exact = 1'b0;
  logic [15:0] next_read_value = 16'd0;
  logic [15:0] last_returned = 16'd0;               // shifted out by the last complete transaction
  realtime last_spi_edge = 0;
  longint last_spi_core_edge = 0;
  int spi_last_edges = 0;                           // 24th edges so far, for processes timed from a write

  typedef struct {
    realtime at;
    bit level;
  } level_change_t;
  level_change_t buf_full_changes[$];
  bit buf_full_seen = 1'b0;
  logic [7:0] full_allowed = 8'hFF;                 // buffers that the running test lets fill

  // PARITY_ERRORS starts again from 0 at each readout reset.
  realtime parity_cleared_at = 0;

  always @(negedge rst_n)
    parity_cleared_at = $realtime;

  function automatic bit buf_full_steady(bit level, realtime from, realtime to);
    bit value = 1'b0;
    foreach (buf_full_changes[k]) begin
      if (buf_full_changes[k].at <= from)
        value = buf_full_changes[k].level;
      else if (buf_full_changes[k].at <= to && buf_full_changes[k].level != value)
        return 1'b0;
    end
    return value == level;
  endfunction

  function automatic bit buf_full_high_within(realtime from, realtime to);
    bit value = 1'b0;
    foreach (buf_full_changes[k]) begin
      if (buf_full_changes[k].at <= from)
        value = buf_full_changes[k].level;
      else if (buf_full_changes[k].at <= to && buf_full_changes[k].level)
        return 1'b1;
    end
    return value;
  endfunction

  function automatic int corrupted_between(realtime from, realtime to);
    int count = 0;
    foreach (corrupted_words[k])
      if (corrupted_words[k].at > from && corrupted_words[k].at < to)
        count++;
    return count;
  endfunction

  function automatic logic [15:0] static_register(logic [6:0] address);
    case (address)
      ADDR_CHIP_ID: return CHIP_ID_VALUE;
      ADDR_CONTROL: return control_shadow;
      ADDR_CONFIG_OUT: return {8'd0, model.config_out()};
      ADDR_SCRATCH: return scratch_shadow;
      default: return 16'd0;
    endcase
  endfunction

  function automatic void check_read(logic [6:0] address, logic [15:0] value, realtime at, logic [15:0] expected,
                                     logic [7:0] may_be_full);
    realtime last = at + READ_CAPTURE_CYCLES * core_period_ns;
    int low;
    int high;
    bit matched;
    bit known = 1'b1;
    case (address)
      ADDR_CONFIG_SHIFT: known = 1'b0;
      ADDR_STATUS: begin
        known = 1'b0;
        if (value[15:10] != 0)
          fail($sformatf("STATUS reads %04h, bits 15:10 set", value));
        if (!model.register_may_read(2, value[9], at, last))
          fail($sformatf("STATUS[9] reads %0d, not the synchronized shutter", value[9]));
        if (!model.register_may_read(1, value[8], at, last))
          fail($sformatf("STATUS[8] reads %0d, not the frame state", value[8]));
        if (value[7:0] != 0 && buf_full_steady(1'b0, at - 50.0, last + 50.0))
          fail($sformatf("STATUS[7:0] reads %02h while buf_full is low", value[7:0]));
        if ((value[7:0] & ~may_be_full) != 0)
          fail($sformatf("STATUS[7:0] reads %02h, but only buffers %02h can be full", value[7:0], may_be_full));
        if (value[7:0] == 0 && buf_full_steady(1'b1, at - 50.0, last + 50.0))
          fail("STATUS[7:0] reads 0 while buf_full is high");
      end
      ADDR_FRAME: begin
        known = 1'b0;
        if (value[15:10] != 0)
          fail($sformatf("FRAME reads %04h, bits 15:10 set", value));
        else if (!model.register_may_read(0, int'(value[9:0]), at, last))
          fail($sformatf("FRAME reads %0d, which was not the frame number during the read", value[9:0]));
      end
      ADDR_PARITY_ERRORS: begin
        // The drain counts a damaged word some cycles after reading it. Words
        // read while a readout reset may be starting can go either way, and a
        // request in its first cycles may return any value.
        known = 1'b0;
        if (at >= parity_cleared_at && at < parity_cleared_at + HOLD_MAX_NS)
          return;
        low = corrupted_between(parity_cleared_at + HOLD_MAX_NS, at - 300.0);
        high = corrupted_between(parity_cleared_at, last);
        matched = 1'b0;
        for (int count = low; count <= high; count++)
          if (value === 16'(count % 256))
            matched = 1'b1;
        if (!matched)
          fail($sformatf("PARITY_ERRORS reads %0d, expected %0d to %0d", value, low % 256, high % 256));
      end
      default: ;
    endcase
    if (known && value !== expected)
      fail($sformatf("register %02h reads %04h, expected %04h", address, value, expected));
  endfunction

  function automatic void register_write(logic [6:0] address, logic [15:0] data, realtime at);
    case (address)
      ADDR_CONTROL: begin
        control_shadow = data & 16'h0007;
        model.tot_divider = int'(data[2:0]);
      end
      ADDR_SOFT_RESET: begin
        if (data[0]) begin
          model.core_reset_request();
          soft_reset_begin(RESET_CORE, at);
          restart_buffer_checks();
        end
        if (data[1]) begin
          parity_cleared_at = at;
          model.readout_reset_request();
          soft_reset_begin(RESET_READOUT, at);
          lanes.expect_retraining();
          restart_buffer_checks();
        end
      end
      ADDR_CONFIG_SHIFT: model.config_shift(data[7:0]);
      ADDR_SCRATCH: scratch_shadow = data;
      default: ;
    endcase
  endfunction

  // One mode-0 transaction at a time, run by a single process so that its
  // code is built once. The slave acts at the 24th rising edge, so the
  // expected effects are applied there, and the word shifted out is checked
  // against the read request before this one.
  bit spi_pending = 1'b0;
  bit spi_next_write = 1'b0;
  logic [6:0] spi_next_address = 7'd0;
  logic [15:0] spi_next_data = 16'd0;
  int spi_next_bits = 24;

  task automatic spi_access(bit write, logic [6:0] address, logic [15:0] data = 16'd0, int bits = 24);
    wait (!spi_pending);
    spi_next_write = write;
    spi_next_address = address;
    spi_next_data = data;
    spi_next_bits = bits;
    spi_pending = 1'b1;
    wait (!spi_pending);
  endtask

  initial forever begin
    realtime half;
    logic [23:0] command;
    logic [15:0] returned;
    logic [6:0] previous_address;
    bit previous_valid;
    realtime previous_time;
    logic [15:0] previous_expected;
    logic [7:0] previous_full_allowed;
    bit previous_exact;
    logic [15:0] previous_exact_value;
    bit reset_seen;

    wait (spi_pending);
    half = SPI_PERIOD_NS / 2.0;
    command = {spi_next_write, spi_next_address, spi_next_data};
    returned = 16'd0;
    previous_address = request_address;
    previous_valid = request_valid;
    previous_time = request_time;
    previous_expected = request_expected;
    previous_full_allowed = request_full_allowed;
    previous_exact = request_exact;
    previous_exact_value = request_exact_value;
    reset_seen = !rst_n;

    if (checks_enabled && rst_n && spi_miso !== 1'b0)
      fail("spi_miso is not 0 while spi_cs_n is high");
    spi_cs_n = 1'b0;
    spi_mosi = command[23];
    #(half);
    for (int edge_number = 1; edge_number <= spi_next_bits; edge_number++) begin
      if (edge_number <= 8) begin
        if (rst_n && spi_miso !== 1'b0)
          fail($sformatf("spi_miso is %b before the 9th edge", spi_miso));
      end else if (edge_number <= 24) begin
        returned[24 - edge_number] = spi_miso;
      end
      spi_sclk = 1'b1;
      reset_seen |= !rst_n;
      if (edge_number == 24) begin
        last_spi_edge = $realtime;
        last_spi_core_edge = core_edge;
        spi_last_edges++;
        if (!reset_seen) begin
          if (spi_next_write) begin
            register_write(spi_next_address, spi_next_data, $realtime);
          end else begin
            request_address = spi_next_address;
            request_valid = 1'b1;
            request_time = $realtime;
            request_expected = static_register(spi_next_address);
            request_full_allowed = full_allowed;
            request_exact = next_read_exact;
            request_exact_value = next_read_value;
          end
        end
      end
      #(half);
      spi_sclk = 1'b0;
      spi_mosi = edge_number < 24 ? command[23 - edge_number] : 1'b0;
      #(half);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    next_read_exact = 1'b0;
    last_returned = returned;
    if (spi_next_bits >= 24 && previous_valid && !reset_seen && rst_n) begin
      check_read(previous_address, returned, previous_time, previous_expected, previous_full_allowed);
      if (previous_exact && returned !== previous_exact_value)
        fail($sformatf("register %02h reads %04h, expected %04h", previous_address, returned, previous_exact_value));
    end
    #(SPI_PERIOD_NS);
    spi_pending = 1'b0;
  end

  task automatic spi_write(logic [6:0] address, logic [15:0] data);
    spi_access(1'b1, address, data);
  endtask

  task automatic spi_read(logic [6:0] address);
    spi_access(1'b0, address);
  endtask

  // A read request followed by a second transaction, which returns the value.
  task automatic spi_read_now(logic [6:0] address);
    spi_access(1'b0, address);
    spi_access(1'b0, ADDR_CHIP_ID);
  endtask

  // A read whose value the test knows exactly.
  task automatic spi_read_expect(logic [6:0] address, logic [15:0] value);
    wait (!spi_pending);
    next_read_exact = 1'b1;
    next_read_value = value;
    spi_read_now(address);
  endtask

  // PIN CHECKS
  always @(negedge clk_core) begin
    if (buf_full_changes.size() == 0 || buf_full_changes[$].level != buf_full) begin
      buf_full_changes.push_back('{at: $realtime, level: buf_full});
      if ($test$plusargs("verbose"))
        note($sformatf("buf_full %b", buf_full));
      if (buf_full === 1'b1 && rst_n && checks_enabled)
        buf_full_seen = 1'b1;
    end
    if (checks_enabled && !rst_n && buf_full !== 1'b0)
      fail("buf_full is not 0 while rst_n is low");
    if (checks_enabled && rst_n && $isunknown(buf_full))
      fail("buf_full is unknown after reset");
  end

  // BUFFER WRITES
  // Every word written into a buffer has odd parity, consecutive addresses,
  // and the frame order of the double column: hits of F, the marker of F,
  // then hits of F + 1. A hit of F after the marker of F fails here.
  int writes_checked [COLUMNS] = '{default: 0};
  int next_frame [COLUMNS] = '{default: -1};
  int next_address [COLUMNS] = '{default: -1};
  bit restart_allowed [COLUMNS] = '{default: 1'b1};

  // Words left unread when a reset empties the buffers may be written over,
  // so overwrites are not judged for a while after a reset starts.
  realtime overwrite_quiet_until = 0;

  function automatic void restart_buffer_checks();
    foreach (restart_allowed[b])
      restart_allowed[b] = 1'b1;
    overwrite_quiet_until = $realtime + HOLD_MAX_NS + 100.0;
    for (int b = 0; b < COLUMNS; b++)
      for (int a = 0; a < BUFFER_WORDS; a++)
        buffer_unread[b][a] = 1'b0;
  endfunction

  // Number of a recent expected frame that holds this hit, the written
  // number itself when that frame holds it, or -1 when none is known. Hits
  // may repeat from frame to frame, and frames of unknown content make the
  // question open.
  function automatic int recorded_frame(logic [19:0] word, int written);
    frame_record frame;
    int other = -1;
    if (model.allow_uncertain_hits)
      return written;
    for (int k = expected_frames.size() - 1; k >= 0 && k >= expected_frames.size() - 16; k--) begin
      frame = expected_frames[k];
      if (frame.kind != FRAME_CERTAIN)
        return written;
      foreach (frame.hits[i]) begin
        if (frame.hits[i].word[19:4] == word[19:4]) begin
          if (frame.number == written || frame.number < 0)
            return written;
          other = frame.number;
        end
      end
    end
    return other;
  endfunction

  function automatic void check_buffer_write(int b, buffer_write_t entry);
    logic [31:0] word = entry.data;
    int frame = int'(word[29:20]);
    int recorded;
    if ($test$plusargs("verbose"))
      $display("WRITE at %0.1f ns: buffer %0d address %0d frame %0d %s", entry.at, b, entry.address, frame, word_text(word[19:0]));
    if (!rst_n)
      fail($sformatf("buffer %0d written while rst_n is low", b));
    // A full buffer can wrap to address 0 between a reset write and the hold,
    // so a restart stays allowed until the hold has surely begun.
    if (restart_allowed[b] && entry.at > overwrite_quiet_until && entry.address != 8'd0)
      restart_allowed[b] = 1'b0;
    if (restart_allowed[b] && entry.address == 8'd0) begin
      next_frame[b] = -1;
      next_address[b] = 0;
      if (entry.at > overwrite_quiet_until)
        restart_allowed[b] = 1'b0;
    end
    if (next_address[b] >= 0 && int'(entry.address) != next_address[b])
      fail($sformatf("buffer %0d written at address %0d, expected %0d", b, entry.address, next_address[b]));
    next_address[b] = (int'(entry.address) + 1) % BUFFER_WORDS;
    if (!odd_parity_ok(word))
      fail($sformatf("buffer %0d word %08h has wrong parity", b, word));
    if (word[3:0] != 4'd0) begin
      if (int'(word[19:17]) != b)
        fail($sformatf("buffer %0d holds a hit of double column %0d", b, word[19:17]));
      recorded = recorded_frame(word[19:0], frame);
      if (recorded >= 0 && recorded != frame)
        fail($sformatf("buffer %0d: %s of frame %0d written as frame %0d", b, word_text(word[19:0]), recorded, frame));
      if (next_frame[b] >= 0 && frame != next_frame[b])
        fail($sformatf("buffer %0d: hit of frame %0d written while frame %0d is due (marker order)", b, frame, next_frame[b]));
      next_frame[b] = frame;
    end else if (word[19:0] == marker_word(b)) begin
      if (next_frame[b] >= 0 && frame != next_frame[b])
        fail($sformatf("buffer %0d: marker of frame %0d written while frame %0d is due", b, frame, next_frame[b]));
      next_frame[b] = (frame + 1) % FRAME_NUMBERS;
    end else begin
      fail($sformatf("buffer %0d holds word %05h, neither a hit nor its marker", b, word[19:0]));
    end
  endfunction

  bit overwrite_window_open = 1'b0;

  always @(negedge clk_core) begin
    if ($realtime < overwrite_quiet_until) begin
      overwrite_window_open = 1'b1;
    end else if (overwrite_window_open) begin
      overwrite_window_open = 1'b0;
      for (int b = 0; b < COLUMNS; b++) begin
        buffer_overwrites[b].delete();
        for (int a = 0; a < BUFFER_WORDS; a++)
          buffer_unread[b][a] = 1'b0;
      end
    end
    for (int b = 0; b < COLUMNS; b++) begin
      while (!overwrite_window_open && buffer_overwrites[b].size() > 0) begin
        if (checks_enabled)
          fail($sformatf("buffer %0d: word at address %0d written over before it was read", b, buffer_overwrites[b][0].address));
        void'(buffer_overwrites[b].pop_front());
      end
      while (writes_checked[b] < buffer_writes[b].size()) begin
        if (checks_enabled)
          check_buffer_write(b, buffer_writes[b][writes_checked[b]]);
        writes_checked[b]++;
      end
    end
  end

  function automatic realtime last_buffer_write();
    realtime latest = 0;
    for (int b = 0; b < COLUMNS; b++)
      if (buffer_writes[b].size() > 0 && buffer_writes[b][$].at > latest)
        latest = buffer_writes[b][$].at;
    return latest;
  endfunction

  // RESET AND END OF RUN
  task automatic reset_chip(real low_ns = 200.0);
    rst_n = 1'b0;
    request_valid = 1'b0;
    scratch_shadow = 16'd0;
    control_shadow = 16'd0;
    restart_buffer_checks();
    #(20.0);
    checks_enabled = 1'b1;
    spi_cs_n = 1'b1;
    #(low_ns);
    next_edges(1, LATE_PHASE_NS);
    rst_n = 1'b1;
    next_edges(4);
  endtask

  // In test mode rst_n acts on every register directly. The pulse is placed
  // where neither clock has an edge, so that a register whose reset is
  // backed by a clocked clear is seen to lose it.
  task automatic pulse_reset_in_test_mode();
    localparam real PULSE_NS = 2.0;
    do
      @(posedge clk_core);
    while (last_readout_rise + READOUT_PERIOD_NS - $realtime < PULSE_NS + 2.0);
    #(1.0);
    rst_n = 1'b0;
    request_valid = 1'b0;
    scratch_shadow = 16'd0;
    control_shadow = 16'd0;
    restart_buffer_checks();
    #(PULSE_NS);
    rst_n = 1'b1;
  endtask

  task automatic report_and_finish();
    note($sformatf("%0d frames and %0d hits matched on the lanes, %0d pairs, %0d idle words",
                   frames_matched, hits_matched, lanes.pair_count, lanes.idle_count));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  // PLACEMENT BY HITS
  // Front ends whose names give no place fire one per edge in two frames,
  // and the TOA of each hit names the front end. This trusts the pixel index
  // that the chip reports, so it is used only where the names are hashed.
  task automatic place_frontends();
    localparam int BATCH = MAX_FRONTENDS / 2;
    frame_record frames [2];
    longint starts [2];
    longint closes [2];
    observed_frame seen;
    int number;
    int column;
    int pixel;

    if (unplaced_count == 0)
      return;
    note($sformatf("%0d front ends have no place in their names and are placed by their hits", unplaced_count));
    model.resync_blocked = 1'b1;
    model.allow_uncertain_hits = 1'b1;
    model.go_uncertain();
    for (int b = 0; b < 2; b++) begin
      frames[b] = new;
      frames[b].kind = FRAME_WILDCARD;
      frames[b].number = b;
      frames[b].open_earliest = $realtime;
      frames[b].open_latest = $realtime + 1.0e5;
      expect_frame(frames[b]);
      shutter_to(1'b1);
      next_edges(8);
      starts[b] = core_edge;
      for (int k = b * BATCH; k < (b + 1) * BATCH && k < unplaced_count; k++)
        schedule_pulse(-1, k, starts[b] + 1 + k - b * BATCH, 2);
      until_edge(starts[b] + BATCH + 6, LATE_PHASE_NS);
      shutter = 1'b0;
      closes[b] = core_edge + SHUTTER_SYNC_EDGES + 1;
      next_edges(2 * MAX_PIXELS + 16);
    end
    wait_lanes_quiet();

    for (int b = 0; b < 2; b++) begin
      seen = find_observed(frames[b]);
      if (seen == null && current != null && current.number == b)
        seen = current;
      if (seen == null) begin
        fail($sformatf("placement frame %0d never reached the lanes", b));
        continue;
      end
      foreach (seen.hits[h]) begin
        column = int'(seen.hits[h][19:17]);
        pixel = int'(seen.hits[h][16:12]);
        number = int'(closes[b] - seen.hits[h][11:4] - DISC_TO_HIT_EDGES - 1 - starts[b]) + b * BATCH;
        if (number < 0 || number >= unplaced_count || placed_pixel[number] >= 0 || frontend_seen[column][pixel]) begin
          fail($sformatf("placement: %s does not name a front end", word_text(seen.hits[h])));
          continue;
        end
        placed_column[number] = column;
        placed_pixel[number] = pixel;
        frontend_seen[column][pixel] = 1'b1;
        frontend_count++;
      end
    end
    if (frontend_count != COLUMNS * model.pixels)
      fail($sformatf("only %0d of %0d front ends placed", frontend_count, COLUMNS * model.pixels));
    model.resync_blocked = 1'b0;
    model.allow_uncertain_hits = 1'b0;
    wait_closed();
    model.set_frame_number(1, 1'b1);
  endtask

  // The lanes and buffers must stay quiet for a while before the last
  // frames are judged, and the parity count must match what was damaged.
  task automatic finish_run();
    if (shutter)
      shutter_to(1'b0);
    wait_closed();
    wait_lanes_quiet();
    spi_read_now(ADDR_PARITY_ERRORS);
    scoreboard_pkg::finish_check();
    if (hits_matched == 0)
      fail("no hit reached the lanes");
  endtask

  // LOOK-UPS AND CHECKS
  // The frame on the lanes counts too, though no later header has closed it.
  function automatic observed_frame observed_number(int number);
    observed_frame found = null;
    foreach (history[i])
      if (history[i].number == number)
        found = history[i];
    if (current != null && current.number == number)
      found = current;
    return found;
  endfunction

  function automatic bit observed_has(observed_frame frame, int column, int pixel, output int toa);
    toa = -1;
    if (frame == null)
      return 1'b0;
    foreach (frame.hits[k]) begin
      if (int'(frame.hits[k][19:17]) == column && int'(frame.hits[k][16:12]) == pixel) begin
        toa = int'(frame.hits[k][11:4]);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int cycles_after(realtime from, realtime to);
    return int'($ceil((to - from) / core_period_ns - 1.0e-6));
  endfunction

  task automatic wait_lanes_quiet(real quiet_ns = 1500.0);
    realtime since;
    forever begin
      next_edges(16);
      since = lanes.last_word_time > last_buffer_write() ? lanes.last_word_time : last_buffer_write();
      if ($realtime - since > quiet_ns && !lanes.retrain_expected)
        break;
    end
  endtask

  function automatic void check_frontends(string moment);
    int wrong = 0;
    for (int d = 0; d < COLUMNS; d++) begin
      for (int i = 0; i < model.pixels; i++) begin
        if (frontend_trim[d][i] !== model.trim(d, i) || frontend_mask[d][i] !== model.masked(d, i)) begin
          if (wrong < 3)
            fail($sformatf("%s: front end at double column %0d pixel %0d has trim %b mask %b, expected trim %b mask %b",
                           moment, d, i, frontend_trim[d][i], frontend_mask[d][i], model.trim(d, i), model.masked(d, i)));
          wrong++;
        end
      end
    end
    if (wrong > 3)
      fail($sformatf("%s: %0d front ends in all have the wrong configuration", moment, wrong));
  endfunction

  // WORKLOAD
  // Random hits on every frame keep the buffers ahead of the drain, so the
  // lanes show the link rate from the header of the third frame to the last
  // hit. The two frames before the window carry the most hits of the range,
  // so that the window opens with its first frame already in the buffers.
  task automatic test_workload();
    int first_frame = -1;
    int last_frame = 0;
    int open_edges;
    int hits;
    real figure;
    for (int f = 0; f < 48; f++) begin
      open_frame();
      last_frame = model.frame_number;
      if (f == 0) begin
        first_frame = (last_frame + 2) % FRAME_NUMBERS;
        lanes.measure_frames(first_frame, -1);
        fork
          check_window_start();
        join_none
      end
      open_edges = 24 + $urandom_range(36, 0);
      hits = f < 2 ? 64 : 24 + $urandom_range(40, 0);
      random_hits(hits, open_edges - 2, 18);
      next_edges(open_edges);
      close_frame(f < 47);
    end
    lanes.measure_frames(first_frame, last_frame);
    finish_run();
    figure = lanes.cycles_per_word();
    $display("FIGURE readout_cycles_per_word %0.3f", figure);
    note($sformatf("throughput window: frames %0d to %0d, %0d idle words inside, buffers full at some time: %0d",
                   first_frame, last_frame, lanes.idle_in_window(), buf_full_seen));
    if (figure < 0.0)
      fail("no throughput window on the lanes");
    else if (figure > READOUT_CYCLES_PER_WORD)
      fail($sformatf("%0.3f readout cycles per word, more than %0.1f", figure, READOUT_CYCLES_PER_WORD));
  endtask

  // The window opens when the lane monitor decodes the pair that holds its
  // header, whose first byte went out four readout periods earlier. By then
  // every buffer must hold its part of the window's first frame, marker
  // included, past the pointer synchronizer, which takes two readout periods
  // after the write. Otherwise the drain waits for words inside the window.
  task automatic check_window_start();
    int frame;
    realtime readable_by;
    realtime last_marker = 0;
    int buffers_ready = 0;
    int hits_ready = 0;
    logic [31:0] word;

    wait (lanes.measure_first_slot >= 0);
    frame = lanes.measure_from;
    readable_by = $realtime - (4 + 2) * READOUT_PERIOD_NS;
    for (int b = 0; b < COLUMNS; b++) begin
      foreach (buffer_writes[b][k]) begin
        if (buffer_writes[b][k].at > readable_by)
          break;
        word = buffer_writes[b][k].data;
        if (int'(word[29:20]) != frame)
          continue;
        if (word[3:0] != 4'd0) begin
          hits_ready++;
        end else if (word[19:0] == marker_word(b)) begin
          buffers_ready++;
          if (buffer_writes[b][k].at > last_marker)
            last_marker = buffer_writes[b][k].at;
        end
      end
    end

    if (buffers_ready < COLUMNS)
      fail($sformatf("throughput window opens at frame %0d before the buffers are ahead: %0d of %0d buffers hold the frame past the pointer synchronizer, %0d hits readable",
                     frame, buffers_ready, COLUMNS, hits_ready));
    else
      note($sformatf("throughput window opens at frame %0d with its %0d hits readable in the buffers, the last marker %0.1f ns before the header",
                     frame, hits_ready, $realtime - 4 * READOUT_PERIOD_NS - last_marker));
  endtask

  // FULL FRAME
  // Every pixel is hit, and the shutter falls at three phases of the core
  // clock and rises one cycle later. Fill is read from the buffer write log.
  // For the dead time, one pixel per edge rises after the fall, and the first
  // one recorded in the next frame gives the first edge that records a hit.
  task automatic test_full_frame();
    int frames [3];
    int next_frames [3];
    realtime fall_times [3];
    longint fall_edges [3];
    real phases [3];
    int sweep = 17;
    int first_offset = 2 * model.rows - 4;
    int fill_worst = 0;
    int dead_worst = 0;
    int fill;
    int dead;
    int written;
    int first_recorded;
    int toa;
    realtime last_write;
    observed_frame following;
    logic [31:0] word;

    phases = '{LATE_PHASE_NS, core_period_ns / 2.0, core_period_ns - LATE_PHASE_NS};
    for (int r = 0; r < 3; r++) begin
      open_frame();
      frames[r] = model.frame_number;
      all_pixels_pulse(core_edge + 1, 3 + r);
      next_edges(8);
      next_edges(1, phases[r]);
      shutter = 1'b0;
      fall_times[r] = $realtime;
      fall_edges[r] = core_edge;
      for (int k = 0; k < sweep; k++)
        schedule_pulse(k % COLUMNS, 1 + 2 * (k / COLUMNS), fall_edges[r] + first_offset + k, 2);
      next_edges(1, phases[r]);
      shutter = 1'b1;
      wait_open();
      next_frames[r] = model.frame_number;
      until_edge(fall_edges[r] + first_offset + sweep + 8);
      close_frame(1'b0);
      wait_closed();
    end
    finish_run();

    for (int r = 0; r < 3; r++) begin
      written = 0;
      last_write = 0;
      for (int b = 0; b < COLUMNS; b++) begin
        for (int k = 0; k < buffer_writes[b].size(); k++) begin
          word = buffer_writes[b][k].data;
          if (word[3:0] != 4'd0 && int'(word[29:20]) == frames[r] && buffer_writes[b][k].at > fall_times[r] - 1000.0) begin
            written++;
            if (buffer_writes[b][k].at > last_write)
              last_write = buffer_writes[b][k].at;
          end
        end
      end
      if (written != COLUMNS * model.pixels)
        fail($sformatf("full frame %0d: %0d hits written, expected %0d", frames[r], written, COLUMNS * model.pixels));
      fill = cycles_after(fall_times[r], last_write) + ASYNC_SAMPLING_CYCLES;

      following = observed_number(next_frames[r]);
      first_recorded = -1;
      for (int k = 0; k < sweep; k++) begin
        if (observed_has(following, k % COLUMNS, 1 + 2 * (k / COLUMNS), toa)) begin
          if (first_recorded < 0)
            first_recorded = k;
        end else if (first_recorded >= 0) begin
          fail($sformatf("dead time sweep: rise %0d edges after the fall recorded, %0d edges not", first_offset + first_recorded, first_offset + k));
        end
      end
      if (first_recorded <= 0) begin
        fail($sformatf("dead time sweep after frame %0d found no boundary (first recorded %0d)", frames[r], first_recorded));
        dead = 0;
      end else begin
        dead = first_offset + first_recorded + DISC_TO_HIT_EDGES + ASYNC_SAMPLING_CYCLES;
      end
      note($sformatf("full frame %0d, shutter phase %0.2f ns: fill %0d, dead %0d core cycles", frames[r], phases[r], fill, dead));
      if (fill > fill_worst)
        fill_worst = fill;
      if (dead > dead_worst)
        dead_worst = dead;
    end

    $display("FIGURE rows %0d", model.rows);
    $display("FIGURE frame_fill_cycles %0d", fill_worst);
    $display("FIGURE frame_dead_cycles %0d", dead_worst);
    if (fill_worst > fill_cycles_specified(model.rows))
      fail($sformatf("fill time %0d cycles, specified %0d", fill_worst, fill_cycles_specified(model.rows)));
    if (dead_worst > dead_cycles_specified(model.rows))
      fail($sformatf("dead time %0d cycles, specified %0d", dead_worst, dead_cycles_specified(model.rows)));
  endtask

  // SINGLE HIT WITH THE FRAME CLOSED FOR ONE CYCLE
  task automatic test_single_hit();
    real phases [3];
    int pixel;
    longint fall;
    phases = '{LATE_PHASE_NS, core_period_ns / 2.0, core_period_ns - LATE_PHASE_NS};
    for (int v = 0; v < 3 * COLUMNS; v++) begin
      open_frame();
      case (v / COLUMNS)
        0: pixel = 0;
        1: pixel = model.pixels - 1;
        default: pixel = $urandom_range(model.pixels - 1, 0);
      endcase
      schedule_pulse(v % COLUMNS, pixel, core_edge + 1, 2);
      next_edges(6);
      next_edges(1, phases[v % 3]);
      shutter = 1'b0;
      next_edges(1, phases[v % 3]);
      shutter = 1'b1;
    end

    // rises just before, at and after the last edge of the frame
    open_frame();
    fall = core_edge + 6;
    schedule_pulse(4, 7, fall - 1, 3);
    schedule_pulse(2, 5, fall, 3);
    schedule_pulse(3, 6, fall + 1, 3);
    until_edge(fall, LATE_PHASE_NS);
    shutter = 1'b0;
    next_edges(1, LATE_PHASE_NS);
    shutter = 1'b1;

    // empty frames closed for one cycle
    repeat (4) begin
      open_frame();
      next_edges(3);
      shutter = 1'b0;
      next_edges(1);
      shutter = 1'b1;
    end
    open_frame();
    next_edges(4);
    close_frame(1'b0);
    finish_run();
  endtask

  // LONG PULSES
  // A pulse sampled high by k tick periods and one edge more counts exactly
  // k ticks after its record, whatever the phase of the divided enable. Every
  // first pulse falls after TOA has saturated, the shortest one edge after,
  // so only the release of tot_active opens the pixel's counter gate then.
  localparam int LONG_DIVIDER = 5;
  localparam int LONG_SECOND_EDGE = 400;
  localparam int LONG_SECOND_TICKS = 2;

  function automatic int long_ticks(int pixel);
    return 8 + pixel % 4;
  endfunction

  // TOT is 1 at the record plus the first pulse's ticks.
  function automatic void check_long_pulses(int number);
    observed_frame frame = observed_number(number);
    int wrong = 0;
    int column;
    int pixel;
    if (frame == null) begin
      fail($sformatf("long pulse frame %0d never reached the lanes", number));
      return;
    end
    if (frame.hits.size() != COLUMNS * model.pixels)
      fail($sformatf("long pulse frame %0d has %0d hits on the lanes, expected %0d", number, frame.hits.size(), COLUMNS * model.pixels));
    foreach (frame.hits[k]) begin
      column = int'(frame.hits[k][19:17]);
      pixel = int'(frame.hits[k][16:12]);
      if (frame.hits[k] != hit_word(column, pixel, TOA_LIMIT, 1 + long_ticks(pixel))) begin
        if (wrong < 3)
          fail($sformatf("long pulse frame %0d: %s, expected toa %0d tot %0d", number, word_text(frame.hits[k]),
                         TOA_LIMIT, 1 + long_ticks(pixel)));
        wrong++;
      end
    end
    if (wrong > 3)
      fail($sformatf("long pulse frame %0d: %0d hits in all with the wrong TOA or TOT", number, wrong));
  endfunction

  // COUNTER LIMITS, TOT DIVIDER AND FRAME NUMBER WRAP
  task automatic test_counters();
    longint start;
    int widths [6];
    int longest;
    int long_frame;
    int frame = 0;
    bit wrapped = 1'b0;

    // every pixel: TOA saturation and TOT up to its limit
    open_frame();
    start = core_edge;
    for (int d = 0; d < COLUMNS; d++)
      for (int i = 0; i < model.pixels; i++)
        schedule_pulse(d, i, start + 1 + i % 4, 1 + (i + d) % 20);
    until_edge(start + 300, LATE_PHASE_NS);
    shutter = 1'b0;
    wait_closed();

    // every pixel: a second rise in the frame neither records nor counts
    open_frame();
    start = core_edge;
    for (int d = 0; d < COLUMNS; d++) begin
      for (int i = 0; i < model.pixels; i++) begin
        schedule_pulse(d, i, start + 1, 3);
        schedule_pulse(d, i, start + 6, 5);
      end
    end
    next_edges(20);
    close_frame(1'b0);
    wait_closed();

    // every pixel: an edge while the frame is closed is not recorded when it
    // opens, and odd pixels rise again once the frame is open
    start = core_edge;
    for (int d = 0; d < COLUMNS; d++) begin
      for (int i = 0; i < model.pixels; i++) begin
        schedule_pulse(d, i, start + 1, 40);
        if (i % 2 == 1)
          schedule_pulse(d, i, start + 50, 2);
      end
    end
    next_edges(4);
    open_frame();
    until_edge(start + 60);
    close_frame(1'b0);
    wait_closed();

    // every pixel: TOT with the enable divided by four
    spi_write(ADDR_CONTROL, 16'd2);
    open_frame();
    start = core_edge;
    for (int d = 0; d < COLUMNS; d++)
      for (int i = 0; i < model.pixels; i++)
        schedule_pulse(d, i, start + 1, 1 + (3 * i + d) % 40);
    next_edges(48);
    close_frame(1'b0);
    wait_closed();
    spi_write(ADDR_CONTROL, 16'd0);

    // TOA and TOT saturation, TOT after the first fall, edges at the close
    open_frame();
    start = core_edge;
    schedule_pulse(0, 0, start + 1, 40);
    schedule_pulse(1, 3, start + 2, 14);
    schedule_pulse(1, 4, start + 2, 15);
    schedule_pulse(1, 5, start + 2, 16);
    schedule_pulse(2, 7, start + 3, 1);
    schedule_pulse(3, 1, start + 5, 3);
    schedule_pulse(3, 1, start + 11, 5);
    schedule_pulse(4, 2, start + 250, 5);
    schedule_pulse(6, 6, start + 290, 30);
    schedule_pulse(5, 1, start + 299, 3);
    schedule_pulse(5, 2, start + 300, 3);
    schedule_pulse(5, 3, start + 301, 3);
    until_edge(start + 300, LATE_PHASE_NS);
    shutter = 1'b0;
    wait_closed();

    // an edge while the frame is closed is not recorded when it opens
    schedule_pulse(7, 9, core_edge + 1, 80);
    next_edges(6);
    open_frame();
    next_edges(90);
    close_frame(1'b0);
    wait_closed();

    // TOT divider
    for (int n = 1; n < 8; n++) begin
      spi_write(ADDR_CONTROL, 16'(n));
      open_frame();
      start = core_edge;
      widths = '{1, 2, 1 << n, (1 << n) + 1, 3 * (1 << n) + 2, 14 * (1 << n) + 1};
      longest = 0;
      foreach (widths[k]) begin
        if (widths[k] > 600)
          widths[k] = 600;
        if (widths[k] > longest)
          longest = widths[k];
        schedule_pulse(k, 10 + n, start + 1, widths[k]);
      end
      until_edge(start + longest + 8);
      close_frame(1'b0);
      wait_closed();
    end
    spi_write(ADDR_CONTROL, 16'd0);

    // every pixel: a pulse that outlasts the TOA range, then a second pulse
    // in the frame, whose ticks must not count
    spi_write(ADDR_CONTROL, 16'(LONG_DIVIDER));
    open_frame();
    start = core_edge;
    long_frame = model.frame_number;
    for (int d = 0; d < COLUMNS; d++) begin
      for (int i = 0; i < model.pixels; i++) begin
        schedule_pulse(d, i, start + 1, long_ticks(i) * (1 << LONG_DIVIDER) + 1);
        schedule_pulse(d, i, start + LONG_SECOND_EDGE, LONG_SECOND_TICKS * (1 << LONG_DIVIDER) + 1);
      end
    end
    until_edge(start + LONG_SECOND_EDGE + (LONG_SECOND_TICKS + 1) * (1 << LONG_DIVIDER));
    close_frame(1'b0);
    wait_closed();
    spi_write(ADDR_CONTROL, 16'd0);
    wait_lanes_quiet();
    check_long_pulses(long_frame);

    // frame number wrap at 1024, with a hit in the frames around it
    while (!(wrapped && frame == 3)) begin
      open_frame();
      frame = model.frame_number;
      if (frame == 1023)
        wrapped = 1'b1;
      if (frame >= 1019 || frame <= 3)
        schedule_pulse(frame % COLUMNS, 20, core_edge + 1, 2);
      next_edges(3);
      close_frame(1'b0);
    end
    finish_run();
  endtask

  // SPI
  task automatic test_spi();
    // a transaction during rst_n is ignored, the first one after it acts
    next_edges(1, 2.3);
    rst_n = 1'b0;
    request_valid = 1'b0;
    scratch_shadow = 16'd0;
    control_shadow = 16'd0;
    restart_buffer_checks();
    spi_write(ADDR_SCRATCH, 16'hBEEF);
    next_edges(1, LATE_PHASE_NS);
    rst_n = 1'b1;
    spi_write(ADDR_SCRATCH, 16'hA5C3);
    spi_read(ADDR_SCRATCH);
    spi_read(ADDR_CHIP_ID);

    // every register, pipelined
    spi_read(ADDR_CONTROL);
    spi_write(ADDR_CONTROL, 16'hFFFF);
    spi_read(ADDR_CONTROL);
    spi_read(ADDR_SOFT_RESET);
    spi_read(ADDR_CONFIG_OUT);
    spi_read(ADDR_STATUS);
    spi_read(ADDR_FRAME);
    spi_read(ADDR_PARITY_ERRORS);
    spi_read(7'h09);
    spi_read(7'h2A);
    spi_read(7'h7F);
    spi_write(ADDR_SOFT_RESET, 16'h0000);
    spi_write(ADDR_CONTROL, 16'h0000);

    // aborted transactions, and bits after the 24th
    spi_access(1'b1, ADDR_SCRATCH, 16'h0F0F, 13);
    spi_read(ADDR_SCRATCH);
    spi_access(1'b0, ADDR_CHIP_ID, 16'd0, 20);
    spi_read(ADDR_FRAME);
    spi_access(1'b1, ADDR_SCRATCH, 16'h5A5A, 30);
    spi_read(ADDR_SCRATCH);
    spi_read(ADDR_CHIP_ID);
    spi_read_expect(ADDR_STATUS, 16'h0000);

    // status with a frame open
    open_frame();
    spi_read_expect(ADDR_STATUS, 16'h0300);
    spi_read(ADDR_STATUS);
    spi_read(ADDR_FRAME);
    spi_read(ADDR_CHIP_ID);
    close_frame(1'b0);
    wait_closed();

    // FRAME and STATUS read while frames open and close
    fork
      begin
        for (int k = 0; k < 300; k++) begin
          open_frame();
          if (k % 4 == 0)
            random_hits(3, 2, 2);
          next_edges(2 + k % 5);
          close_frame(1'b0);
        end
      end
      begin
        repeat (20)
          spi_read(ADDR_FRAME);
        spi_read(ADDR_STATUS);
        spi_read(ADDR_CHIP_ID);
      end
    join
    wait_closed();

    // a write and read-back in the first transaction after each soft reset
    spi_write(ADDR_CONTROL, 16'd5);
    spi_write(ADDR_SOFT_RESET, 16'h0001);
    spi_write(ADDR_SCRATCH, 16'h3C3C);
    spi_read(ADDR_SCRATCH);
    spi_read(ADDR_CONTROL);
    spi_read(ADDR_CHIP_ID);
    wait_closed();
    model.set_frame_number(0, 1'b0);
    spi_write(ADDR_SOFT_RESET, 16'h0002);
    spi_write(ADDR_SCRATCH, 16'hC3C3);
    spi_read(ADDR_SCRATCH);
    spi_read(ADDR_CHIP_ID);
    spi_write(ADDR_CONTROL, 16'd0);
    wait_closed();
    repeat (3)
      traffic_frame(16, 20, 6, 1'b0);
    finish_run();
  endtask

  // CONFIGURATION CHAINS, MASK AND TEST PULSE
  task automatic test_config();
    int bits = CONFIG_FIELDS * model.pixels;
    int readback = 16;                              // +readback=160 reads the whole chain back
    int wrong;
    int loaded;
    real widths [2];

    void'($value$plusargs("readback=%d", readback));

    // test charge reaches every front end while none is masked
    test_width_ns = 3.5 * core_period_ns;
    open_frame();
    next_edges(2, 0.4 * core_period_ns);
    test_pulse = 1'b1;
    #(1.0);
    for (int d = 0; d < COLUMNS; d++)
      for (int i = 0; i < model.pixels; i++)
        if (frontend_test[d][i] !== 1'b1)
          fail($sformatf("test pulse misses the unmasked front end at double column %0d pixel %0d", d, i));
    #(2.0 * test_width_ns);
    test_pulse = 1'b0;
    next_edges(10);
    close_frame(1'b0);
    wait_closed();

    for (int k = 0; k < bits; k++)
      spi_write(ADDR_CONFIG_SHIFT, 16'($urandom_range(255, 0)));
    next_edges(20);
    check_frontends("after loading");
    spi_read_now(ADDR_CONFIG_OUT);

    // masked pixels record nothing
    open_frame();
    all_pixels_pulse(core_edge + 1, 4);
    next_edges(10);
    close_frame(1'b0);
    wait_closed();

    // test charge reaches unmasked front ends only
    widths = '{5.5 * core_period_ns, 2.5 * core_period_ns};
    foreach (widths[w]) begin
      test_width_ns = widths[w];
      open_frame();
      next_edges(2, 0.4 * core_period_ns);
      test_pulse = 1'b1;
      #(1.0);
      wrong = 0;
      for (int d = 0; d < COLUMNS; d++)
        for (int i = 0; i < model.pixels; i++)
          if (frontend_test[d][i] !== !model.masked(d, i))
            wrong++;
      if (wrong > 0)
        fail($sformatf("test pulse %0d: %0d front ends see test wrongly (masked ones must see none)", w, wrong));
      #(2.0 * widths[w]);
      test_pulse = 1'b0;
      #(1.0);
      wrong = 0;
      for (int d = 0; d < COLUMNS; d++)
        for (int i = 0; i < model.pixels; i++)
          if (frontend_test[d][i] !== 1'b0)
            wrong++;
      if (wrong > 0)
        fail($sformatf("test input of %0d front ends stays high after test_pulse falls", wrong));
      next_edges(10);
      close_frame(1'b0);
      wait_closed();
    end

    // each further write brings the next loaded bit to CONFIG_OUT
    for (int k = 0; k < readback; k++) begin
      spi_write(ADDR_CONFIG_SHIFT, 16'd0);
      spi_read(ADDR_CONFIG_OUT);
    end
    spi_read(ADDR_CHIP_ID);
    next_edges(20);
    check_frontends("after read-back");

    // rst_n in test mode, with no clock edge in the pulse, clears every chain
    loaded = 0;
    for (int d = 0; d < COLUMNS; d++)
      for (int i = 0; i < model.pixels; i++)
        if (model.trim(d, i) != 4'd0 && model.masked(d, i))
          loaded++;
    if (loaded == 0)
      fail("bench: no front end holds both a trim and a mask bit before rst_n");
    test_mode = 1'b1;
    next_edges(4);
    pulse_reset_in_test_mode();
    next_edges(4);
    test_mode = 1'b0;
    check_frontends("after rst_n in test mode");
    traffic_frame(20, 20, 6, 1'b0);
    finish_run();
  endtask

  // PARITY ERRORS ON THE READ PATH
  task automatic test_parity();
    int placed;

    corrupt_next(2, CORRUPT_NEXT_HIT, 32'h0000_0080);          // TOA bit of a hit
    corrupt_next(0, CORRUPT_NEXT_TOT_ONE, 32'h0000_0001);      // TOT 1 becomes 0
    corrupt_next(6, CORRUPT_NEXT_HIT, 32'h0040_0000);          // frame number bit of a hit
    fork
      begin
        for (int f = 0; f < 16; f++) begin
          open_frame();
          if (f == 3)
            corrupt_next(5, CORRUPT_NEXT_MARKER, 32'h4000_0000);  // data parity bit of a marker
          if (f == 6) begin
            corrupt_next(7, CORRUPT_NEXT_MARKER, 32'h8000_0000);  // frame parity bit of a marker
            corrupt_next(3, CORRUPT_NEXT_MARKER, 32'h0000_0040);  // double column field of a marker
          end
          schedule_pulse(0, f % model.pixels, core_edge + 1, 1);
          schedule_pulse(2, (f + 5) % model.pixels, core_edge + 2, 3);
          schedule_pulse(6, (f + 9) % model.pixels, core_edge + 2, 3);
          random_hits(20, 16, 6);
          next_edges(20);
          close_frame(1'b0);
        end
      end
      begin
        repeat (10)
          spi_read(ADDR_PARITY_ERRORS);
      end
    join
    wait_closed();
    wait_lanes_quiet();
    spi_read_now(ADDR_PARITY_ERRORS);
    placed = 6;

    // every hit of a full frame damaged, so the count wraps past 255
    for (int b = 0; b < COLUMNS; b++)
      corrupt_next(b, CORRUPT_NEXT_HIT, 32'h0000_0100, model.pixels);
    open_frame();
    all_pixels_pulse(core_edge + 1, 2);
    next_edges(6);
    close_frame(1'b0);
    placed += COLUMNS * model.pixels;
    finish_run();
    if (corrupted_words.size() != placed)
      fail($sformatf("%0d corrupted words were read, %0d were placed", corrupted_words.size(), placed));
    if (corrupted_words.size() < 256)
      fail("bench: PARITY_ERRORS did not wrap");
  endtask

  // MERGE FAULTS
  // PARITY_ERRORS is read between the parts, so each part adds a known count.
  task automatic test_merge();
    merge_drain_ahead();
    merge_rollback();
    merge_seven_markers();
    merge_stuck_buffer();
    merge_first_marker();
    finish_run();
  endtask

  // DRAIN AHEAD OF THE SEQUENCER
  task automatic merge_drain_ahead();
    localparam int LOW_CYCLES = 2000;
    localparam int SETTLE_CYCLES = 300;
    frame_record frame;
    longint fall;
    longint words_before;
    longint words_sent;
    longint idle_before;
    longint headers_before;
    int number;
    int slots;

    wait_lanes_quiet();
    words_before = lanes.words_sent;
    open_frame();
    number = model.frame_number;
    random_hits(24, 20, 6);
    next_edges(24);
    close_frame(1'b0);
    fall = core_edge;
    next_edges(SHUTTER_SYNC_EDGES + 2);
    frame = expected_frames[$];
    if (frame.number != number)
      fail($sformatf("bench: last expected frame is %0d, not %0d", frame.number, number));

    // the header and hits go out, then idle words only
    until_edge(fall + SETTLE_CYCLES);
    words_sent = lanes.words_sent;
    idle_before = lanes.idle_count;
    if (words_sent - words_before != 1 + frame.hits.size() || lanes.last_header_number != number)
      fail($sformatf("%0d words on the lanes after frame %0d closed (last header %0d), expected its header and %0d hits",
                     words_sent - words_before, number, lanes.last_header_number, frame.hits.size()));
    until_edge(fall + LOW_CYCLES);
    slots = int'((LOW_CYCLES - SETTLE_CYCLES) * core_period_ns / (READOUT_CYCLES_PER_WORD * READOUT_PERIOD_NS));
    if (lanes.words_sent != words_sent)
      fail($sformatf("%0d words on the lanes while the shutter is low, after frame %0d was out",
                     lanes.words_sent - words_sent, number));
    if (lanes.idle_count - idle_before < slots - 4)
      fail($sformatf("%0d idle words on the lanes in %0d word slots", lanes.idle_count - idle_before, slots));

    // no header of the next frame while it is open
    headers_before = lanes.header_count;
    open_frame();
    random_hits(16, 100, 6);
    next_edges(150);
    close_frame(1'b0);
    next_edges(SHUTTER_SYNC_EDGES + 1);
    if (lanes.header_count != headers_before)
      fail($sformatf("header of frame %0d on the lanes before that frame closed", lanes.last_header_number));
    wait_closed();
  endtask

  // LOST MARKER BEFORE A LATER FRAME'S HITS
  // Column 2 loses its marker of F. Its two hits of F + 1 leave the column in
  // consecutive cycles and reach the drain while it waits at buffer 2, so the
  // drain leaves the first of them in the buffer and drops the one read
  // behind it.
  task automatic merge_rollback();
    localparam int PIXEL = 6;
    observed_frame later;
    int number;

    wait_closed();
    wait_lanes_quiet();
    corrupt_next(2, CORRUPT_NEXT_MARKER, 32'h4000_0000);
    open_frame();
    schedule_pulse(0, 3, core_edge + 1, 2);
    schedule_pulse(1, 4, core_edge + 1, 2);
    schedule_pulse(2, 1, core_edge + 2, 2);
    schedule_pulse(2, 9, core_edge + 2, 2);
    for (int d = 3; d < COLUMNS; d++)
      for (int k = 0; k < 6; k++)
        schedule_pulse(d, 5 * k + d % 5, core_edge + 1 + k, 3);
    next_edges(12);
    close_frame(1'b0);

    open_frame();
    number = model.frame_number;
    schedule_pulse(2, PIXEL, core_edge + 1, 2);
    schedule_pulse(2, PIXEL + 1, core_edge + 1, 2);
    next_edges(8);
    close_frame(1'b0);
    wait_closed();
    wait_lanes_quiet();

    later = observed_number(number);
    if (later == null || later.hits.size() != 2 || int'(later.hits[0][16:12]) != PIXEL || int'(later.hits[1][16:12]) != PIXEL + 1)
      fail($sformatf("frame %0d does not hold exactly the two hits of double column 2 in order", number));
    spi_read_now(ADDR_PARITY_ERRORS);
  endtask

  // SEVEN LOST MARKERS OF AN EMPTY COLUMN
  // Columns 4 to 7 are fully hit for nine frames and column 3 has no hit. Its
  // markers of the first seven fail parity, so the drain waits at buffer 3
  // until the eighth frame closes, with 7 x 33 words in each of buffers 4 to 7.
  task automatic merge_seven_markers();
    localparam int FAULTY = 7;
    int first;

    wait_closed();
    wait_lanes_quiet();
    corrupt_next(3, CORRUPT_NEXT_MARKER, 32'h4000_0000, FAULTY);
    full_allowed = 8'hF0;
    for (int f = 0; f <= FAULTY; f++) begin
      open_frame();
      if (f == 0)
        first = model.frame_number;
      for (int d = 4; d < COLUMNS; d++)
        all_pixels_pulse(core_edge + 1, 2, d);
      next_edges(6);
      close_frame(f < FAULTY);
    end
    next_edges(SHUTTER_SYNC_EDGES + 1);
    if (lanes.last_header_number != first || current == null || current.hits.size() != 0)
      fail($sformatf("lanes went past the part of frame %0d in buffer 3 before the eighth frame closed", first));
    spi_read_now(ADDR_STATUS);
    wait_closed();

    open_frame();
    for (int d = 4; d < COLUMNS; d++)
      all_pixels_pulse(core_edge + 1, 2, d);
    next_edges(6);
    close_frame(1'b0);
    wait_closed();
    wait_lanes_quiet();
    full_allowed = 8'hFF;
    spi_read_now(ADDR_PARITY_ERRORS);
  endtask

  // BUFFER THAT FAILS EVERY WORD
  // A stuck bit in buffer 2 stops the readout for good. Column 5 then fills
  // its buffer and stalls, so buf_full stays high and no frame opens with the
  // shutter high. A readout soft reset brings the chip back.
  task automatic merge_stuck_buffer();
    realtime since;
    longint words;

    wait_closed();
    wait_lanes_quiet();
    model.allow_uncertain_hits = 1'b1;
    full_allowed = 8'h20;
    corrupt_next(2, CORRUPT_NEXT_WORD, 32'h0001_0000, 1 << 20);
    shutter_to(1'b1);
    while (!buf_full) begin
      next_edges(45);
      all_pixels_pulse(core_edge + 1, 2, 5);
      next_edges(6);
      close_frame(1'b1);
    end
    next_edges(100);
    since = $realtime;
    words = lanes.words_sent;
    spi_read_expect(ADDR_STATUS, 16'h0220);
    next_edges(300);
    if (!buf_full_steady(1'b1, since, $realtime))
      fail("buf_full fell while buffer 2 fails every word");
    if (lanes.words_sent != words)
      fail("words on the lanes while the drain waits at a buffer that fails every word");

    shutter = 1'b0;
    corrupt_stop(2);
    spi_write(ADDR_SOFT_RESET, 16'h0002);
    full_allowed = 8'hFF;
    wait_closed();
    model.allow_uncertain_hits = 1'b0;
    spi_read_now(ADDR_FRAME);
    model.set_frame_number(int'(last_returned[9:0]), 1'b1);
  endtask

  // LOST FIRST MARKER AFTER A HOLD
  // The first frame after the readout reset has no hit in column 0 and its
  // marker there fails parity. The drain starts at the next frame and drops
  // the other buffers' words of this one.
  task automatic merge_first_marker();
    frame_record lost;
    int number;

    corrupt_next(0, CORRUPT_NEXT_MARKER, 32'h8000_0000);
    open_frame();
    number = model.frame_number;
    for (int d = 1; d < COLUMNS; d++) begin
      schedule_pulse(d, 3 * d, core_edge + 1 + d, 2);
      schedule_pulse(d, 3 * d + 1, core_edge + 2, 4);
    end
    next_edges(12);
    close_frame(1'b0);
    next_edges(SHUTTER_SYNC_EDGES + 2);
    lost = expected_frames[$];
    if (lost.number != number)
      fail($sformatf("bench: last expected frame is %0d, not %0d", lost.number, number));
    lost.dropped = 1'b1;
    for (int f = 0; f < 3; f++)
      traffic_frame(30, 24, 6, 1'b0);
    wait_closed();
    wait_lanes_quiet();
    if (observed_number(number) != null)
      fail($sformatf("frame %0d reached the lanes although its marker in buffer 0 was the first word after the hold and failed", number));
    spi_read_expect(ADDR_PARITY_ERRORS, 16'd1);
  endtask

  // BACK-PRESSURE
  task automatic test_back_pressure();
    longint fall;

    // full frames back to back overrun the drain
    for (int f = 0; f < 12; f++) begin
      open_frame();
      all_pixels_pulse(core_edge + 1, 2);
      next_edges(6);
      close_frame(1'b1);
    end
    shutter_to(1'b0);
    wait_closed();
    if (!buf_full_seen)
      fail("buf_full never rose with twelve full frames in the buffers");
    wait_lanes_quiet();

    // seven full frames 50 cycles apart, then empty frames every 12 cycles
    buf_full_seen = 1'b0;
    open_frame();
    fall = core_edge + 8;
    for (int f = 0; f < 7; f++) begin
      if (f > 0)
        wait_open();
      all_pixels_pulse(core_edge + 1, 2);
      until_edge(fall);
      shutter = 1'b0;
      next_edges(1);
      shutter = 1'b1;
      fall += 50;
    end
    repeat (60) begin
      next_edges(9);
      shutter = 1'b0;
      next_edges(3);
      shutter = 1'b1;
    end
    shutter_to(1'b0);
    note($sformatf("buffers full during the empty frames: %0d", buf_full_seen));
    wait_closed();
    traffic_frame(40, 30, 8, 1'b0);
    finish_run();
  endtask

  // DISCRIMINATORS ACROSS A CORE RESET
  // A pixel held high rises before the reset and stays high across its
  // release, and may fall and rise again later, just after edge again. Only
  // that second rise can give a hit, recorded three edges later if the frame
  // was open after the edge before.
  typedef struct {
    int column;
    int pixel;
    longint again;                                  // -1 for no second rise
  } held_disc_t;

  held_disc_t held_discs[$];

  function automatic void hold_high(int column, int pixel);
    longint rise_edge = core_edge + 1;
    if (disc_free_after[column][pixel] > rise_edge)
      rise_edge = disc_free_after[column][pixel];
    disc_events.push_back('{at: rise_edge, column: column, pixel: pixel, level: 1'b1});
    disc_free_after[column][pixel] = 64'h7FFF_FFFF_FFFF_FFFF;
    held_discs.push_back('{column: column, pixel: pixel, again: -1});
  endfunction

  // The k-th held pixel falls just after edge fall and, unless again is
  // negative, rises again just after edge again for width edges.
  function automatic void let_go(int k, longint fall, longint again, int width = 3);
    int column = held_discs[k].column;
    int pixel = held_discs[k].pixel;
    disc_events.push_back('{at: fall, column: column, pixel: pixel, level: 1'b0});
    disc_free_after[column][pixel] = fall + 1;
    held_discs[k].again = again;
    if (again >= 0)
      schedule_pulse(column, pixel, again, width);
  endfunction

  function automatic void check_held(frame_record first, longint open_at, longint close_at, string moment);
    observed_frame frame;
    longint hit_edge;
    bit expected;
    bit recorded;
    int toa;
    if (first == null || first.number != 0) begin
      fail($sformatf("bench: %s: no frame 0 expected", moment));
      return;
    end
    frame = find_observed(first);
    if (frame == null) begin
      fail($sformatf("%s: frame 0 never reached the lanes", moment));
      return;
    end
    foreach (held_discs[k]) begin
      hit_edge = held_discs[k].again + DISC_TO_HIT_EDGES;
      expected = held_discs[k].again >= 0 && hit_edge > open_at && hit_edge <= close_at;
      recorded = observed_has(frame, held_discs[k].column, held_discs[k].pixel, toa);
      if (recorded && !expected)
        fail($sformatf("%s: double column %0d pixel %0d recorded with TOA %0d, but it rose before frame %0d opened at edge %0d",
                       moment, held_discs[k].column, held_discs[k].pixel, toa, frame.number, open_at));
      else if (!recorded && expected)
        fail($sformatf("%s: double column %0d pixel %0d rose after edge %0d in frame %0d and was not recorded",
                       moment, held_discs[k].column, held_discs[k].pixel, held_discs[k].again, frame.number));
      else if (recorded && toa != int'(close_at - hit_edge))
        fail($sformatf("%s: double column %0d pixel %0d has TOA %0d, expected %0d",
                       moment, held_discs[k].column, held_discs[k].pixel, toa, close_at - hit_edge));
    end
  endfunction

  // CHIP RESET AND CORE SOFT RESET IN MID-TRAFFIC
  task automatic test_resets_core();
    longint release_edge;
    longint request_edge;
    longint open_at;
    longint close_edge;
    localparam int SWEEP = 40;
    int sweep_first = 1;
    int seen;
    int first_recorded;
    int toa;
    int opened_after;
    frame_record first_record;
    frame_record frame_zero_record;
    observed_frame frame0;
    hit_expect_t predicted[$];

    // rst_n while a frame is open and the drain is busy
    for (int f = 0; f < 5; f++)
      traffic_frame(30, 30, 10, 1'b1);
    open_frame();
    random_hits(30, 20, 10);
    next_edges(12, 2.9);
    rst_n = 1'b0;
    request_valid = 1'b0;
    scratch_shadow = 16'd0;
    control_shadow = 16'd0;
    restart_buffer_checks();
    all_pixels_pulse(core_edge + 3, 4, 5);
    held_discs.delete();
    hold_high(2, 14);
    hold_high(3, 15);
    hold_high(6, 16);
    spi_write(ADDR_SCRATCH, 16'hBEEF);
    next_edges(1, LATE_PHASE_NS);
    rst_n = 1'b1;
    release_edge = core_edge;
    schedule_pulse(0, 4, release_edge + 2, 3);      // first cycle out of reset, frame not yet open
    schedule_pulse(1, 4, release_edge + 3, 3);

    // frame 0 opens after the reset and shutter synchronizers
    open_at = release_edge + 2 + SHUTTER_SYNC_EDGES + 1;
    close_edge = release_edge + 40 + SHUTTER_SYNC_EDGES + 1;
    let_go(0, open_at - 2, open_at + 1);
    let_go(1, open_at + 2, open_at + 6);
    let_go(2, close_edge + 2, -1);
    fork
      begin
        spi_write(ADDR_SCRATCH, 16'hA5C3);
        spi_read(ADDR_SCRATCH);
        spi_read(ADDR_CHIP_ID);
      end
      begin
        until_edge(open_at);
        if (!model.frame_open || model.open_edge != open_at)
          fail($sformatf("bench: frame 0 after rst_n not opened at edge %0d", open_at));
        until_edge(release_edge + 39);
        close_frame(1'b1);
        until_edge(close_edge);
        first_record = expected_frames.size() > 0 ? expected_frames[$] : null;
      end
    join
    for (int f = 0; f < 4; f++)
      traffic_frame(30, 30, 10, 1'b1);
    check_held(first_record, open_at, close_edge, "rst_n release");

    // core soft reset while a frame is open and the drain is busy
    for (int k = 0; k < 4; k++)
      spi_write(ADDR_CONFIG_SHIFT, 16'h00FF);
    spi_write(ADDR_SCRATCH, 16'h1357);
    spi_write(ADDR_CONTROL, 16'h0000);
    for (int f = 0; f < 4; f++)
      traffic_frame(40, 30, 10, 1'b1);
    open_frame();
    random_hits(40, 30, 10);
    next_edges(10);
    held_discs.delete();
    hold_high(2, 14);
    hold_high(3, 15);
    hold_high(6, 16);
    model.resync_blocked = 1'b1;
    model.allow_uncertain_hits = 1'b1;
    seen = spi_last_edges;
    fork
      spi_write(ADDR_SOFT_RESET, 16'h0001);
      begin
        wait (spi_last_edges == seen + 1);
        for (int k = 0; k < SWEEP; k++)
          schedule_pulse(k % COLUMNS, 8 + k / COLUMNS, last_spi_core_edge + sweep_first + k, 2);

        // Frame 0 opens 20 to 30 edges after the write. The first pixel
        // falls and rises again while the core is surely still in reset and
        // stays high past the close, the second does so once the frame is
        // surely open, and the third falls after the close.
        let_go(0, last_spi_core_edge + 10, last_spi_core_edge + 14, 70);
        let_go(1, last_spi_core_edge + 32, last_spi_core_edge + 36);
        let_go(2, last_spi_core_edge + 80, -1);
      end
    join
    request_edge = last_spi_core_edge;
    frame_zero_record = new;
    frame_zero_record.kind = FRAME_WILDCARD;
    frame_zero_record.number = 0;
    frame_zero_record.open_earliest = last_spi_edge;
    frame_zero_record.open_latest = last_spi_edge + 500.0;
    expect_frame(frame_zero_record);
    until_edge(request_edge + 64, LATE_PHASE_NS);
    shutter = 1'b0;
    close_edge = core_edge + SHUTTER_SYNC_EDGES + 1;
    spi_write(ADDR_SCRATCH, 16'h2468);
    spi_read(ADDR_SCRATCH);
    spi_read(ADDR_CONTROL);
    spi_read(ADDR_CHIP_ID);
    model.resync_blocked = 1'b0;
    model.allow_uncertain_hits = 1'b0;
    wait_closed();
    model.set_frame_number(0, 1'b1);
    for (int d = 0; d < COLUMNS; d++)
      if (frontend_trim[d][0] !== 4'hF)
        fail($sformatf("core soft reset changed the trim of double column %0d pixel 0 to %b", d, frontend_trim[d][0]));
    for (int f = 0; f < 5; f++)
      traffic_frame(30, 30, 10, 1'b1);
    finish_run();

    // frame 0 after the soft reset holds only the pixels that rose once it was open
    frame0 = find_observed(frame_zero_record);
    if (frame0 == null) begin
      fail("frame 0 after the core soft reset never reached the lanes");
      return;
    end
    first_recorded = -1;
    for (int k = 0; k < SWEEP; k++) begin
      if (observed_has(frame0, k % COLUMNS, 8 + k / COLUMNS, toa)) begin
        if (first_recorded < 0)
          first_recorded = k;
        if (toa != int'(close_edge - (request_edge + sweep_first + k + DISC_TO_HIT_EDGES)))
          fail($sformatf("frame 0 sweep pixel %0d has TOA %0d, expected %0d", k, toa,
                         close_edge - (request_edge + sweep_first + k + DISC_TO_HIT_EDGES)));
      end else if (first_recorded >= 0) begin
        fail($sformatf("frame 0 sweep: pixel %0d recorded, later pixel %0d not", first_recorded, k));
      end
    end
    if (first_recorded <= 0) begin
      fail($sformatf("frame 0 sweep found no boundary (first recorded %0d)", first_recorded));
    end else begin
      opened_after = sweep_first + first_recorded + DISC_TO_HIT_EDGES - 1;
      note($sformatf("core soft reset: frame 0 opened %0d core edges after the 24th SPI edge", opened_after));
      if (opened_after < 1 + SOFT_RESET_CYCLES + SHUTTER_SYNC_EDGES + 1 || opened_after > READ_CAPTURE_CYCLES + SOFT_RESET_CYCLES + 2 + SHUTTER_SYNC_EDGES + 2)
        fail($sformatf("frame 0 opened %0d edges after the soft reset write, outside %0d to %0d", opened_after,
                       1 + SOFT_RESET_CYCLES + SHUTTER_SYNC_EDGES + 1, READ_CAPTURE_CYCLES + SOFT_RESET_CYCLES + 2 + SHUTTER_SYNC_EDGES + 2));

      // every hit of frame 0, as the model gives it from that opening
      model.release_frame(request_edge + opened_after, close_edge, predicted);
      frame_zero_record.hits = predicted;
      compare_hits(frame_zero_record, frame0, 1'b0);
      check_held(frame_zero_record, request_edge + opened_after, close_edge, "core soft reset");
    end

    test_mode_reset();
  endtask

  // RST_N IN TEST MODE
  // The lanes switch to the scan outputs in mid-readout. With the shutter
  // high, a short rst_n pulse clears every register and releases it at once,
  // so the frame opens at the third core edge after the release. The model
  // follows the bypass, and a sweep of rises tells that edge. test_mode falls
  // once every synchronizer has caught up, which cuts the first training pair.
  task automatic test_mode_reset();
    longint release_edge;
    longint open_at;
    longint close_edge;
    frame_record first_record;

    wait_closed();
    open_frame();
    all_pixels_pulse(core_edge + 1, 2);
    next_edges(6);
    close_frame(1'b0);
    next_edges(150);
    test_mode = 1'b1;
    held_discs.delete();
    hold_high(2, 14);
    hold_high(3, 15);
    hold_high(6, 16);
    next_edges(20);
    shutter = 1'b1;

    pulse_reset_in_test_mode();
    release_edge = core_edge;
    open_at = release_edge + SHUTTER_SYNC_EDGES + 1;
    for (int k = 0; k < 2 * COLUMNS; k++)
      schedule_pulse(k % COLUMNS, 20 + k / COLUMNS, release_edge + 1 + k % COLUMNS, 2);
    let_go(0, open_at - 2, open_at + 1);
    let_go(1, open_at + 2, open_at + 6);
    let_go(2, open_at + 64, -1);

    // a rise after rst_n returns and before the next edge
    #(2.0);
    disc_level[5][18] = 1'b1;
    disc_events.push_back('{at: release_edge + 3, column: 5, pixel: 18, level: 1'b0});
    disc_free_after[5][18] = release_edge + 4;
    held_discs.push_back('{column: 5, pixel: 18, again: release_edge});

    next_edges(4);
    test_mode = 1'b0;
    if (!model.frame_open || model.open_edge != open_at)
      fail($sformatf("bench: frame 0 after the test-mode pulse not opened at edge %0d", open_at));

    next_edges(40);
    close_frame(1'b0);
    close_edge = core_edge + SHUTTER_SYNC_EDGES + 1;
    until_edge(close_edge);
    first_record = expected_frames.size() > 0 ? expected_frames[$] : null;
    wait_closed();
    spi_write(ADDR_SCRATCH, 16'h7E57);
    spi_read(ADDR_SCRATCH);
    traffic_frame(30, 30, 8, 1'b0);
    finish_run();
    check_held(first_record, open_at, close_edge, "test-mode rst_n pulse");
  endtask

  // READOUT SOFT RESET WITH ONE BUFFER FULL, AND IN MID-TRAFFIC
  // Column 3 gets every pixel hit in every frame until its buffer is full
  // and the column stalls. Frames opened before the reset are lost whatever
  // they hold, so hits go on without waiting for the model until the write.
  task automatic test_resets_readout();
    bit stop = 1'b0;
    int seen;
    model.allow_uncertain_hits = 1'b1;
    fork
      begin
        // A frame opens as soon as column 3 is done, and its pixels fire
        // every four cycles, so the column always has hits waiting.
        shutter_to(1'b1);
        while (!stop) begin
          for (int k = 0; k < 15 && !stop; k++) begin
            all_pixels_pulse(core_edge + 1, 2, 3);
            next_edges(4);
          end
          if (!stop)
            close_frame(1'b1);
        end
        shutter = 1'b0;
      end
      begin
        wait (buf_full_seen);
        next_edges(200);
        full_allowed = 8'h08;
        spi_read_now(ADDR_STATUS);
        seen = spi_last_edges;
        fork
          spi_write(ADDR_SOFT_RESET, 16'h0002);
          begin
            wait (spi_last_edges == seen + 1);
            stop = 1'b1;
            shutter = 1'b0;
          end
        join
        // buf_full toggles as the drain frees one word at a time
        if (!buf_full_high_within(last_spi_edge - 100.0, last_spi_edge))
          fail("bench: buffer 3 was not full at the readout reset write");
        spi_write(ADDR_SCRATCH, 16'h6B6B);
        spi_read(ADDR_SCRATCH);
        spi_read(ADDR_CHIP_ID);
        full_allowed = 8'hFF;
      end
    join
    wait_closed();
    model.allow_uncertain_hits = 1'b0;
    for (int f = 0; f < 6; f++)
      traffic_frame(40, 30, 10, 1'b1);

    open_frame();
    random_hits(30, 20, 8);
    next_edges(10);
    spi_write(ADDR_SOFT_RESET, 16'h0002);
    close_frame(1'b1);
    for (int f = 0; f < 3; f++)
      traffic_frame(30, 30, 8, 1'b1);
    finish_run();
  endtask

  // READOUT RESET WHOSE HOLD ENDS AS A FRAME CLOSES
  // Column 7 holds 32 hits and the others none. The close is moved across
  // the possible end of the hold; the next frame must come out whole.
  task automatic test_hold_edge();
    longint request_edge;
    int seen;
    for (int r = 0; r < 13; r++) begin
      wait_closed();
      open_frame();
      all_pixels_pulse(core_edge + 1, 2, 7);
      next_edges(4);
      seen = spi_last_edges;
      fork
        spi_write(ADDR_SOFT_RESET, 16'h0002);
        begin
          wait (spi_last_edges == seen + 1);
          request_edge = last_spi_core_edge;
          until_edge(request_edge + 10 + 2 * r - SHUTTER_SYNC_EDGES - 1, LATE_PHASE_NS);
          shutter = 1'b0;
          next_edges(1, LATE_PHASE_NS);
          shutter = 1'b1;
        end
      join
      wait_open();
      for (int d = 0; d < COLUMNS; d++)
        schedule_pulse(d, model.pixels - 1, core_edge + 2, 2);
      random_hits(16, 8, 4);
      next_edges(12);
      close_frame(1'b0);
    end
    hold_end_frame(-1);
    hold_end_frame(0);
    hold_end_frame(1);
    finish_run();
    check_hold_frames();
  endtask

  // HOLD END AT A KNOWN EDGE
  // The lanes fall to 0 at the core edge that starts a readout soft reset.
  // The 16-cycle pulse, the release of the readout domain at the second
  // clk_ro edge after it and the two core edges of the hold synchronizer
  // then give the edge at which the hold ends. A frame that opens one edge
  // before it is lost. One that opens on that edge arrives whole, since the
  // end of column sees the hold low at the next edge, and so does one that
  // opens one edge after it.
  localparam int RESET_SYNC_EDGES = 2;
  localparam int HOLD_ATTEMPTS = 4;

  bit reset_drop_armed = 1'b0;
  longint reset_drop_edge = -1;
  realtime reset_drop_time = 0;

  typedef struct {
    frame_record frame;
    int offset;                                     // open edge after the hold end
  } hold_frame_t;
  hold_frame_t hold_frames[$];

  always @(lane_data) begin
    if (reset_drop_armed && lane_data === 8'h00 && $realtime == last_core_rise && $realtime != last_readout_rise) begin
      reset_drop_armed = 1'b0;
      reset_drop_edge = core_edge;
      reset_drop_time = $realtime;
    end
  end

  // Latest end of both buffer holds, in core edges after the edge that starts
  // the pulse: the pulse, the readout synchronizer, then the slower of the two
  // hold synchronizers.
  function automatic longint hold_edges_after_pulse();
    real slower = core_period_ns > READOUT_PERIOD_NS ? core_period_ns : READOUT_PERIOD_NS;
    real hold_ns = SOFT_RESET_CYCLES * core_period_ns + RESET_SYNC_EDGES * READOUT_PERIOD_NS + RESET_SYNC_EDGES * slower;
    return longint'($ceil(hold_ns / core_period_ns));
  endfunction

  task automatic hold_end_frame(int offset);
    realtime pulse_end;
    realtime readout_release;
    longint hold_end_edge;
    longint open_edge;
    longint limit;
    longint retry_edge = 0;
    frame_record frame;
    int number;
    int seen;
    int attempts = 0;
    bit armed;
    bit found = 1'b0;

    // A zero byte on the lanes hides the reset, so it is tried again. The hits
    // of an attempt are in double columns 1 to 7 with a TOA of 16 or more,
    // which leaves no zero byte in a pair of them, and the write goes out once
    // the header has passed. A retry waits until the last attempt's hold has
    // surely ended, since a frame that opens during the hold is discarded.
    while (attempts < HOLD_ATTEMPTS && !found) begin
      attempts++;
      wait_closed();
      until_edge(retry_edge);
      open_frame();
      number = model.frame_number;
      for (int d = 1; d < COLUMNS; d++)
        all_pixels_pulse(core_edge + 1, 2, d);
      next_edges(24);
      close_frame(1'b0);
      wait_closed();
      limit = core_edge + 2000;
      while (lanes.last_header_number != number && core_edge < limit)
        next_edges(4);
      next_edges(4);

      reset_drop_edge = -1;
      seen = spi_last_edges;
      fork
        spi_write(ADDR_SOFT_RESET, 16'h0002);
        begin
          wait (spi_last_edges == seen + 1);
          armed = lane_data !== 8'h00 && lanes.last_header_number == number && $realtime - lanes.last_word_time < 6 * READOUT_PERIOD_NS;
          if (!armed)
            note($sformatf("attempt %0d: lanes idle at the readout reset write", attempts));
          reset_drop_armed = armed;
          limit = core_edge + READ_CAPTURE_CYCLES + 4;
          retry_edge = core_edge + READ_CAPTURE_CYCLES + hold_edges_after_pulse() + 1;
          while (reset_drop_edge < 0 && core_edge < limit)
            next_edges(1, LATE_PHASE_NS);
          reset_drop_armed = 1'b0;
          if (reset_drop_edge >= 0) begin
            found = 1'b1;
            pulse_end = reset_drop_time + SOFT_RESET_CYCLES * core_period_ns;
            readout_release = last_readout_rise + READOUT_PERIOD_NS * ($floor((pulse_end - last_readout_rise) / READOUT_PERIOD_NS) + 2.0);
            hold_end_edge = reset_drop_edge + longint'($floor((readout_release - reset_drop_time) / core_period_ns)) + 2;
            open_edge = hold_end_edge + offset;
            until_edge(open_edge - SHUTTER_SYNC_EDGES - 1);
            shutter = 1'b1;
          end
        end
      join
    end
    if (!found) begin
      fail("bench: no readout soft reset seen on the lanes");
      return;
    end

    wait_open();
    number = model.frame_number;
    if (model.open_edge != open_edge)
      fail($sformatf("bench: frame %0d opened at edge %0d, not %0d", number, model.open_edge, open_edge));
    random_hits(24, 30, 6);
    next_edges(50);
    close_frame(1'b0);
    next_edges(SHUTTER_SYNC_EDGES + 2);
    frame = expected_frames[$];
    if (frame.number != number)
      fail($sformatf("bench: last expected frame is %0d, not %0d", frame.number, number));
    frame.dropped = offset < 0;
    frame.droppable = 1'b0;
    hold_frames.push_back('{frame: frame, offset: offset});
    note($sformatf("readout soft reset at edge %0d, seen at attempt %0d, hold ends at edge %0d, frame %0d opens at edge %0d",
                   reset_drop_edge, attempts, hold_end_edge, number, open_edge));
    traffic_frame(20, 24, 6, 1'b0);
  endtask

  // The scoreboard judges these frames as well. This names the one at fault.
  function automatic void check_hold_frames();
    observed_frame seen;
    string moment;
    foreach (hold_frames[k]) begin
      case (hold_frames[k].offset)
        -1: moment = "one edge before the hold ended";
        0: moment = "on the edge at which the hold ended";
        default: moment = "one edge after the hold ended";
      endcase
      if (hold_frames[k].offset < 0) begin
        if (observed_number(hold_frames[k].frame.number) != null)
          fail($sformatf("frame %0d opened %s and reached the lanes", hold_frames[k].frame.number, moment));
      end else begin
        seen = find_observed(hold_frames[k].frame);
        if (seen == null || seen.hits.size() != hold_frames[k].frame.hits.size())
          fail($sformatf("frame %0d opened %s and did not reach the lanes whole", hold_frames[k].frame.number, moment));
      end
    end
  endfunction

  // WATCHDOG
  // About twice the simulated time of each run.
  function automatic real run_limit_ns(string name);
    case (name)
      "workload": return 150.0e3;
      "full_frame": return 60.0e3;
      "resets_core": return 100.0e3;
      "resets_readout": return 60.0e3;
      "back_pressure": return 300.0e3;
      "spi": return 200.0e3;
      "config": return 800.0e3;
      "counters": return 300.0e3;
      "single_hit": return 30.0e3;
      "parity": return 60.0e3;
      "hold_edge": return 120.0e3;
      "merge": return 200.0e3;
      default: return 100.0e3;
    endcase
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    #(run_limit_ns(test_name));
    fail($sformatf("watchdog: test %s did not finish in %0.0f ns", test_name, run_limit_ns(test_name)));
    report_and_finish();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    #(0.01);
    reset_chip();
    note($sformatf("test %s, %0d rows, core period %0.3f ns", test_name, model.rows, core_period_ns));
    place_frontends();
    model.check_places();
    check_frontends("after rst_n");
    case (test_name)
      "workload": test_workload();
      "full_frame": test_full_frame();
      "resets_core": test_resets_core();
      "resets_readout": test_resets_readout();
      "back_pressure": test_back_pressure();
      "spi": test_spi();
      "config": test_config();
      "counters": test_counters();
      "single_hit": test_single_hit();
      "parity": test_parity();
      "hold_edge": test_hold_edge();
      "merge": test_merge();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    report_and_finish();
  end

endmodule
