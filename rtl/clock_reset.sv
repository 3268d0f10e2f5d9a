// Reset synchronizers, soft resets and buffer holds for the core and readout domains.
module clock_reset (
  input  logic clk_core,
  input  logic clk_ro,
  input  logic rst_n,
  input  logic test_mode,
  input  logic core_soft_reset,
  input  logic readout_soft_reset,
  output logic chip_rst_n_core,
  output logic core_rst_n,
  output logic readout_rst_n,
  output logic spi_rst_n,
  output logic core_buffer_hold,
  output logic readout_buffer_hold
);

  logic core_request_n;
  logic readout_request_n;
  logic both_running;
  logic core_hold_n;
  logic readout_hold_n;

  // CHIP RESET
  reset_sync u_chip_core_sync (
    .clk(clk_core),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(chip_rst_n_core)
  );

  // The SPI slave clears itself asynchronously and needs no synchronizer.
  assign spi_rst_n = rst_n;

  // DOMAIN RESETS
  // The soft reset pulses are flops, so they are blocked in test mode to keep
  // scan shifting from resetting the domains. A pulse that started at the very
  // edge where its domain leaves reset would give a runt release, but that
  // needs two SOFT_RESET writes about 20 core cycles apart, and SPI
  // transactions are at least 1.2 us apart.
  assign core_request_n = rst_n & ~(core_soft_reset & ~test_mode);
  assign readout_request_n = rst_n & ~(readout_soft_reset & ~test_mode);

  reset_sync u_core_sync (
    .clk(clk_core),
    .rst_n_in(core_request_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // The readout soft reset is launched by clk_core and asserts this
  // synchronizer asynchronously. Release is on clk_ro.
  reset_sync u_readout_sync (
    .clk(clk_ro),
    .rst_n_in(readout_request_n),
    .test_mode(test_mode),
    .rst_n_out(readout_rst_n)
  );

  // BUFFER HOLDS
  // Either reset asserts both holds at once. Each hold is released in its own
  // domain only after both domains have left reset, so the two sides of every
  // buffer start empty together.
  assign both_running = core_rst_n & readout_rst_n;

  reset_sync u_core_hold_sync (
    .clk(clk_core),
    .rst_n_in(both_running),
    .test_mode(test_mode),
    .rst_n_out(core_hold_n)
  );

  reset_sync u_readout_hold_sync (
    .clk(clk_ro),
    .rst_n_in(both_running),
    .test_mode(test_mode),
    .rst_n_out(readout_hold_n)
  );

  assign core_buffer_hold = ~core_hold_n;
  assign readout_buffer_hold = ~readout_hold_n;

endmodule
