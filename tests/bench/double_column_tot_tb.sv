module double_column_tot_tb;

  import tb_pkg::*;

  localparam int COLUMN = 0;                        // a double column alone is column 0
  localparam real DRIVE_DELAY_NS = 1.0;             // stimulus moves this long after a core edge
  localparam real RUN_LIMIT_NS = 50.0e3;
  localparam int SYNC_EDGES = DISC_TO_HIT_EDGES - 1;
  localparam int PIXELS = 32;

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic config_rst_n = 1'b0;
  logic shutter_sync = 1'b0;
  logic all_done;
  logic tot_enable = 1'b0;
  logic test_pulse = 1'b0;
  logic config_shift = 1'b0;
  logic config_in = 1'b0;
  logic hit_ready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
  logic [2:0] bias = 3'd0;
  wire config_out;
  wire hit_valid;
  wire [4:0] hit_pixel;
  wire [7:0] hit_toa;
  wire [3:0] hit_tot;
  wire column_done;
  wire scan_out;

  double_column dut (
    .clk(clk),
    .rst_n(rst_n),
    .config_rst_n(config_rst_n),
    .shutter_sync(shutter_sync),
    .all_done(all_done),
    .tot_enable(tot_enable),
    .test_pulse(test_pulse),
    .config_shift(config_shift),
    .config_in(config_in),
    .config_out(config_out),
    .hit_ready(hit_ready),
    .hit_valid(hit_valid),
    .hit_pixel(hit_pixel),
    .hit_toa(hit_toa),
    .hit_tot(hit_tot),
    .column_done(column_done),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bias(bias)
  );

  // The column stands for the whole matrix, so its own done opens the next frame.
  assign all_done = column_done;

  // CLOCK
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    forever #(core_period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    core_edge++;

  // STIMULUS
  task automatic to_edge(longint at);
    if (core_edge >= at)
      fail($sformatf("stimulus for edge %0d comes at edge %0d", at, core_edge));
    while (core_edge < at) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
    end
  endtask

  // Set after the edge before, so that only edge at samples it.
  task automatic tick(longint at);
    to_edge(at - 1);
    tot_enable = 1'b1;
    to_edge(at);
    tot_enable = 1'b0;
  endtask

  function automatic void set_disc(int pixel, bit level);
    disc_level[COLUMN][pixel] = level;
  endfunction

  // Returns the edge that opens the frame.
  task automatic open_frame(output longint open_edge);
    if (column_done !== 1'b1)
      fail("column_done is not 1 before the frame opens");
    shutter_sync = 1'b1;
    open_edge = core_edge + 1;
  endtask

  // The frame closes at the edge after the one that samples shutter_sync low.
  task automatic close_frame(longint close_edge);
    to_edge(close_edge - 1);
    shutter_sync = 1'b0;
  endtask

  // HIT CHECK
  typedef struct {
    int pixel;
    int toa;
    int tot;
  } hit_t;

  hit_t expected [$];

  function automatic void expect_hit(int pixel, int toa, int tot);
    hit_t entry;
    entry.pixel = pixel;
    entry.toa = toa;
    entry.tot = tot;
    expected.push_back(entry);
  endfunction

  always @(negedge clk) begin
    hit_t entry;
    if (rst_n && hit_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected hit: pixel %0d toa %0d tot %0d", hit_pixel, hit_toa, hit_tot));
      end else begin
        entry = expected.pop_front();
        if (hit_pixel !== entry.pixel[4:0] || hit_toa !== entry.toa[7:0] || hit_tot !== entry.tot[3:0])
          fail($sformatf("hit: pixel %0d toa %0d tot %0d, expected pixel %0d toa %0d tot %0d",
                         hit_pixel, hit_toa, hit_tot, entry.pixel, entry.toa, entry.tot));
      end
    end
    if (rst_n && hit_valid !== 1'b1 && hit_valid !== 1'b0)
      fail("hit_valid is unknown");
  end

  // Grants the expected hits, one per cycle, then waits a few edges for any extra one.
  task automatic read_out(string name);
    int count = expected.size();
    hit_ready = 1'b1;
    for (int i = 0; i < count + 4 && expected.size() > 0; i++)
      to_edge(core_edge + 1);
    to_edge(core_edge + 4);
    if (expected.size() != 0)
      fail($sformatf("%s: %0d of %0d hits not read out", name, expected.size(), count));
    if (column_done !== 1'b1)
      fail($sformatf("%s: column_done is not 1 after the readout", name));
    expected.delete();
    hit_ready = 1'b0;
    note($sformatf("%s done", name));
  endtask

  // TESTS
  // Every pixel holds a pulse past the TOA range, then a second one in the same frame. The first
  // pulse's synchronized fall lands one edge before, at and after the edge that saturates TOA, or
  // 20 edges later (by pixel mod 4). TOA reads 255 and TOT counts the first pulse's three ticks only.
  localparam int FALL_OFFSET [4] = '{-1, 0, 1, 20};

  task automatic test_long_pulse();
    longint open_edge;
    longint record_edge;
    longint saturate_edge;

    to_edge(core_edge + 2);
    open_frame(open_edge);
    to_edge(open_edge + 5);
    for (int p = 0; p < PIXELS; p++)
      set_disc(p, 1'b1);
    record_edge = open_edge + 5 + DISC_TO_HIT_EDGES;
    saturate_edge = record_edge + TOA_LIMIT;

    tick(record_edge + 20);
    tick(record_edge + 60);
    tick(record_edge + 120);

    for (int g = 0; g < 4; g++) begin
      to_edge(saturate_edge + FALL_OFFSET[g] - SYNC_EDGES);
      for (int p = g; p < PIXELS; p += 4)
        set_disc(p, 1'b0);
    end

    to_edge(saturate_edge + 40);
    for (int p = 0; p < PIXELS; p++)
      set_disc(p, 1'b1);
    for (int t = 0; t < 5; t++)
      tick(saturate_edge + 50 + 5 * t);
    to_edge(saturate_edge + 80);
    for (int p = 0; p < PIXELS; p++)
      set_disc(p, 1'b0);
    tick(saturate_edge + 90);
    tick(saturate_edge + 95);

    close_frame(saturate_edge + 101);
    to_edge(saturate_edge + 105);
    for (int p = 0; p < PIXELS; p++)
      expect_hit(p, TOA_LIMIT, 4);
    read_out("long_pulse");
  endtask

  // Pixel 9 is still high when the frame closes. Ticks after the close count nothing, and the
  // hit waits for hit_ready.
  task automatic test_close_in_pulse();
    longint open_edge;
    longint record_edge;
    longint close_edge;

    open_frame(open_edge);
    to_edge(open_edge + 5);
    set_disc(9, 1'b1);
    record_edge = open_edge + 5 + DISC_TO_HIT_EDGES;
    tick(record_edge + 10);
    tick(record_edge + 20);

    close_edge = record_edge + 40;
    close_frame(close_edge);
    tick(close_edge + 5);
    tick(close_edge + 10);
    tick(close_edge + 15);
    to_edge(close_edge + 20);
    set_disc(9, 1'b0);

    to_edge(close_edge + 30);
    expect_hit(9, 40, 3);
    read_out("close_in_pulse");
  endtask

  // Pixel 20 rises before the frame opens and is recorded only at its next rise. Pixel 31 is
  // recorded at the close edge itself (TOA 0, TOT 1), and pixel 30, one edge later, is not.
  task automatic test_frame_edges();
    longint open_edge;
    longint record_edge;
    longint close_edge;

    to_edge(core_edge + 2);
    set_disc(20, 1'b1);
    to_edge(core_edge + 10);
    open_frame(open_edge);
    tick(open_edge + 3);
    to_edge(open_edge + 20);
    set_disc(20, 1'b0);
    to_edge(open_edge + 30);
    set_disc(20, 1'b1);
    record_edge = open_edge + 30 + DISC_TO_HIT_EDGES;
    for (int t = 1; t <= 4; t++)
      tick(record_edge + 5 * t);
    to_edge(record_edge + 30);
    set_disc(20, 1'b0);

    close_edge = record_edge + 60;
    to_edge(close_edge - DISC_TO_HIT_EDGES);
    set_disc(31, 1'b1);
    to_edge(close_edge - DISC_TO_HIT_EDGES + 1);
    set_disc(30, 1'b1);
    close_frame(close_edge);
    tot_enable = 1'b1;
    to_edge(close_edge);
    tot_enable = 1'b0;
    to_edge(close_edge + 5);
    set_disc(30, 1'b0);
    set_disc(31, 1'b0);

    to_edge(close_edge + 10);
    expect_hit(20, 60, 5);
    expect_hit(31, 0, 1);
    read_out("frame_edges");
  endtask

  // RUN
  task automatic report_and_finish();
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

  string test_name = "all";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    #(0.01);
    note($sformatf("test %s, double column alone, core period %0.3f ns", test_name, core_period_ns));
    to_edge(4);
    rst_n = 1'b1;
    config_rst_n = 1'b1;
    to_edge(core_edge + 2);
    if (frontend_count != PIXELS)
      fail($sformatf("%0d front ends placed, expected %0d", frontend_count, PIXELS));
    if (column_done !== 1'b1 || hit_valid !== 1'b0)
      fail("column_done or hit_valid wrong after reset");

    case (test_name)
      "all": begin
        test_long_pulse();
        test_close_in_pulse();
        test_frame_edges();
      end
      "long_pulse": test_long_pulse();
      "close_in_pulse": test_close_in_pulse();
      "frame_edges": test_frame_edges();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    report_and_finish();
  end

endmodule
