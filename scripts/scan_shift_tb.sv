`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_NS = 20.0;                   // 25 MHz on every clock pad
  localparam int CHAINS = 4;

  // PINS
  logic clock = 1'b0;
  logic spi_cs_n = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [3:0] scan_in = 4'd0;
  wire spi_miso;
  wire [7:0] lane_data;
  wire lane_clk;
  wire buf_full;
  wire [2:0] bias;

  // The SPI slave clears itself while spi_cs_n is high, so the tester holds it low.
  viburnum dut (
    .clk_core(clock),
    .clk_ro(clock),
    .spi_sclk(clock),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .shutter(1'b0),
    .test_pulse(1'b0),
    .lane_data(lane_data),
    .lane_clk(lane_clk),
    .buf_full(buf_full),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .bias(bias)
  );

  initial forever #(HALF_NS) clock = ~clock;

  // SHIFT
  // scan_in moves at the falling edge and lane_data is read just before the rising one.
  initial begin
    int cycles;
    int unsigned state;
    logic [CHAINS-1:0] pattern;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 4000;
    state = 32'h1d872b41;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[k] = state[0];
      end
      scan_in = pattern;
      #(HALF_NS - 5.0);
      $display("SHIFT %0d %b %b", cycle, scan_in, lane_data[3:0]);
    end
    $finish;
  end

endmodule
