module viburnum_tot_tb;

  import tb_pkg::*;
  import scoreboard_pkg::*;

  localparam real DRIVE_DELAY_NS = 1.0;             // stimulus moves this long after a core edge
  localparam real LATE_PHASE_NS = 0.05;             // just after an edge
  localparam real RUN_LIMIT_NS = 60.0e3;
  localparam real QUIET_NS = 2000.0;
  localparam int PIXELS = MAX_PIXELS;
  localparam int HITS = COLUMNS * PIXELS;

  // One TOT tick every 64 core cycles. Each counting window is a whole number of tick periods, so
  // the tick count does not depend on the phase of the divider.
  localparam int TOT_DIVIDER = 6;
  localparam int TICK_CYCLES = 1 << TOT_DIVIDER;
  localparam int FIRST_TICKS [4] = '{4, 5, 6, 7};   // by pixel mod 4
  localparam int SECOND_TICKS = 2;

  // PINS
  logic clk_core = 1'b0;
  logic clk_ro = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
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

  lane_monitor lanes (
    .lane_clk(lane_clk),
    .lane_data(lane_data),
    .rst_n(rst_n),
    .test_mode(test_mode)
  );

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

  always @(posedge clk_core)
    core_edge++;

  // STIMULUS
  task automatic to_edge(longint at, real delay_ns = DRIVE_DELAY_NS);
    if (core_edge >= at)
      fail($sformatf("stimulus for edge %0d comes at edge %0d", at, core_edge));
    while (core_edge < at) begin
      @(posedge clk_core);
      #(delay_ns);
    end
  endtask

  function automatic void set_group(int group, bit level);
    for (int d = 0; d < COLUMNS; d++)
      for (int p = 0; p < PIXELS; p++)
        if (group < 0 || p % 4 == group)
          disc_level[d][p] = level;
  endfunction

  // SPI MASTER
  // The word shifted out is the register named by the read request before this transaction.
  task automatic spi_transfer(bit write, logic [6:0] address, logic [15:0] data, output logic [15:0] returned);
    logic [23:0] command = {write, address, data};
    returned = 16'd0;
    spi_cs_n = 1'b0;
    spi_mosi = command[23];
    #(SPI_PERIOD_NS / 2.0);
    for (int n = 1; n <= 24; n++) begin
      if (n > 8)
        returned[24 - n] = spi_miso;
      spi_sclk = 1'b1;
      #(SPI_PERIOD_NS / 2.0);
      spi_sclk = 1'b0;
      spi_mosi = n < 24 ? command[23 - n] : 1'b0;
      #(SPI_PERIOD_NS / 2.0);
    end
    spi_cs_n = 1'b1;
    #(SPI_PERIOD_NS);
  endtask

  task automatic spi_read_expect(logic [6:0] address, logic [15:0] expected);
    logic [15:0] value;
    spi_transfer(1'b0, address, 16'd0, value);
    spi_transfer(1'b0, ADDR_CHIP_ID, 16'd0, value);
    if (value !== expected)
      fail($sformatf("register %02h reads %04h, expected %04h", address, value, expected));
  endtask

  // RESET
  task automatic reset_chip();
    rst_n = 1'b0;
    #(20.0);
    checks_enabled = 1'b1;
    #(200.0);
    @(posedge clk_core);
    #(LATE_PHASE_NS);
    rst_n = 1'b1;
    to_edge(core_edge + 4);
  endtask

  // PLACEMENT BY HITS
  // A simulator may hash the front ends' long names, as in the flattened RTL of the mutant runs.
  // As in the chip testbench, such front ends then fire one per edge in two frames, and the TOA
  // of each hit names the front end. Returns the number of frames used.
  task automatic place_frontends(output int frames_used);
    localparam int BATCH = MAX_FRONTENDS / 2;
    frame_record frames [2];
    longint start_edges [2];
    longint close_edges [2];
    observed_frame seen;
    longint limit;
    int number;
    int column;
    int pixel;

    frames_used = 0;
    if (unplaced_count == 0)
      return;
    note($sformatf("%0d front ends have no place in their names and are placed by their hits", unplaced_count));
    for (int b = 0; b < 2; b++) begin
      frames[b] = new;
      frames[b].kind = FRAME_WILDCARD;
      frames[b].number = b;
      expect_frame(frames[b]);
      to_edge(core_edge + 1);
      shutter = 1'b1;
      start_edges[b] = core_edge + 8;
      for (int i = 1; i <= BATCH + 2; i++) begin
        to_edge(start_edges[b] + i);
        if (i <= BATCH && b * BATCH + i - 1 < unplaced_count)
          placement_level[b * BATCH + i - 1] = 1'b1;
        if (i > 2)
          placement_level[b * BATCH + i - 3] = 1'b0;
      end
      to_edge(start_edges[b] + BATCH + 6, LATE_PHASE_NS);
      shutter = 1'b0;
      close_edges[b] = core_edge + SHUTTER_SYNC_EDGES + 1;
      to_edge(core_edge + 2 * MAX_PIXELS + 16);
    end

    limit = core_edge + 4000;
    while (lanes.words_sent < 2 + unplaced_count && core_edge < limit)
      to_edge(core_edge + 16);
    #(QUIET_NS);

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
        number = int'(close_edges[b] - seen.hits[h][11:4] - DISC_TO_HIT_EDGES - 1 - start_edges[b]) + b * BATCH;
        if (number < b * BATCH || number >= unplaced_count || placed_pixel[number] >= 0 || frontend_seen[column][pixel]) begin
          fail($sformatf("placement: %s does not name a front end", word_text(seen.hits[h])));
          continue;
        end
        placed_column[number] = column;
        placed_pixel[number] = pixel;
        frontend_seen[column][pixel] = 1'b1;
        frontend_count++;
      end
    end
    frames_used = 2;
  endtask

  // LONG PULSE, THEN A SECOND ONE IN THE SAME FRAME
  // Every pixel rises just after edge rise_edge and is recorded at rise_edge + 3, so TOA saturates
  // at rise_edge + 258. A pulse sampled high by W + 1 edges gives TOT W more edges to count, which
  // is FIRST_TICKS ticks here. Every first pulse ends after TOA has saturated, the shortest one edge
  // after, so only tot_release opens the counter gate as the line falls. The second pulse must
  // then neither record nor count.
  task automatic test_long_pulse(int number);
    frame_record frame;
    longint headers_before = lanes.header_count;
    longint words_before = lanes.words_sent;
    int matched_before = hits_matched;
    longint rise_edge;
    longint second_edge;
    longint close_edge;
    longint limit;
    int tot;
    logic [15:0] value;

    spi_transfer(1'b1, ADDR_CONTROL, 16'(TOT_DIVIDER), value);
    spi_read_expect(ADDR_CONTROL, 16'(TOT_DIVIDER));

    frame = new;
    frame.number = number;
    for (int d = 0; d < COLUMNS; d++) begin
      for (int p = 0; p < PIXELS; p++) begin
        tot = 1 + FIRST_TICKS[p % 4];
        frame.hits.push_back('{word: hit_word(d, p, TOA_LIMIT, tot), tot_low: tot, tot_high: tot});
      end
    end
    expect_frame(frame);

    to_edge(core_edge + 1);
    shutter = 1'b1;
    rise_edge = core_edge + 16;
    to_edge(rise_edge);
    set_group(-1, 1'b1);
    for (int g = 0; g < 4; g++) begin
      to_edge(rise_edge + FIRST_TICKS[g] * TICK_CYCLES + 1);
      set_group(g, 1'b0);
    end

    second_edge = core_edge + 20;
    to_edge(second_edge);
    set_group(-1, 1'b1);
    to_edge(second_edge + SECOND_TICKS * TICK_CYCLES + 1);
    set_group(-1, 1'b0);

    close_edge = core_edge + 20;
    to_edge(close_edge, LATE_PHASE_NS);
    shutter = 1'b0;
    note($sformatf("pulses from edge %0d and %0d, shutter low after edge %0d", rise_edge, second_edge, close_edge));

    limit = core_edge + 4000;
    while (lanes.words_sent - words_before < 1 + HITS && core_edge < limit)
      to_edge(core_edge + 16);
    #(QUIET_NS);
    finish_check();

    if (lanes.header_count - headers_before != 1 || lanes.words_sent - words_before != 1 + HITS)
      fail($sformatf("%0d headers and %0d words in all on the lanes after frame %0d opened, expected 1 and %0d",
                     lanes.header_count - headers_before, lanes.words_sent - words_before, number, 1 + HITS));
    count_wrong(frame);
  endtask

  // The scoreboard shows the first few differences, this counts them all.
  function automatic void count_wrong(frame_record frame);
    observed_frame seen = find_observed(frame);
    logic [COLUMNS-1:0] columns = '0;
    int wrong = 0;
    if (seen == null) begin
      fail($sformatf("frame %0d never reached the lanes", frame.number));
      return;
    end
    foreach (frame.hits[i]) begin
      if (i >= seen.hits.size() || seen.hits[i] != frame.hits[i].word) begin
        wrong++;
        columns[frame.hits[i].word[19:17]] = 1'b1;
      end
    end
    if (wrong > 0)
      fail($sformatf("%0d of %0d hits wrong or missing, in double columns %b", wrong, HITS, columns));
  endfunction

  // RUN
  task automatic report_and_finish();
    note($sformatf("%0d frames and %0d hits matched on the lanes, %0d idle words", frames_matched, hits_matched,
                   lanes.idle_count));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: the run did not finish in %0.0f ns", RUN_LIMIT_NS));
    report_and_finish();
  end

  string test_name = "long_pulse";

  initial begin
    int frames_used;
    void'($value$plusargs("test=%s", test_name));
    #(0.01);
    reset_chip();
    note($sformatf("test %s, core period %0.3f ns", test_name, core_period_ns));
    place_frontends(frames_used);
    if (frontend_count != HITS)
      fail($sformatf("%0d front ends placed, expected %0d", frontend_count, HITS));
    case (test_name)
      "long_pulse": test_long_pulse(frames_used);
      default: fail($sformatf("no test named %s", test_name));
    endcase
    report_and_finish();
  end

endmodule
