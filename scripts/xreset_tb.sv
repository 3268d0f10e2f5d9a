`timescale 1ns/1ps

module xreset_tb;

  localparam real CORE_HALF_NS = 3.571;
  localparam real READOUT_HALF_NS = 5.0;
  localparam real SPI_HALF_NS = 25.0;
  localparam real RESET_NS = 400.0;                 // eight spi_sclk periods
  localparam real AFTER_RELEASE_NS = 300.0;         // about 40 core and 30 readout cycles

  // PINS
  logic clk_core = 1'b0;
  logic clk_ro = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic rst_n = 1'b0;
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

  // CLOCKS
  // The three clocks are asynchronous, so each starts at its own offset.
  initial forever #(CORE_HALF_NS) clk_core = ~clk_core;
  initial begin
    #1.37;
    forever #(READOUT_HALF_NS) clk_ro = ~clk_ro;
  end
  initial begin
    #2.9;
    forever #(SPI_HALF_NS) spi_sclk = ~spi_sclk;
  end

  // RESET
  // The dump starts late in reset, so every value in it must be known.
  initial begin
    string dump;
    if (!$value$plusargs("dump=%s", dump))
      dump = "xreset.vcd";
    #(RESET_NS - 50.0);
    $dumpfile(dump);
    $dumpvars(0, dut);
    #50.0;
    rst_n = 1'b1;
    #(AFTER_RELEASE_NS);
    $display("XRESET released at %0.1f ns, ended at %0.1f ns", RESET_NS, $realtime);
    $finish;
  end

endmodule
