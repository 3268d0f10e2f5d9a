// Viburnum-ROC core: the double columns, buffers, readout and control under the pad ring.
module viburnum_core
  import viburnum_pkg::*;
(
  input  logic       clk_core,
  input  logic       clk_ro,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       rst_n,
  input  logic       shutter,
  input  logic       test_pulse,
  output logic [7:0] lane_data,
  output logic       lane_clk,
  output logic       buf_full,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [3:0] scan_in,
  inout  wire  [2:0] bias
);

  // RESETS
  logic chip_rst_n_core;
  logic core_rst_n;
  logic readout_rst_n;
  logic spi_rst_n;
  logic core_buffer_hold;
  logic readout_buffer_hold;

  // CONTROL
  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_address;
  logic [15:0] request_data;
  logic [15:0] read_data;
  logic [2:0]  tot_divider;
  logic        core_soft_reset;
  logic        readout_soft_reset;
  logic        config_write;
  logic [7:0]  config_data;
  logic        config_shift;
  logic [7:0]  config_in;
  logic [7:0]  config_out;

  // FRAMES
  logic       shutter_sync;
  logic       frame_open;
  logic [9:0] frame_number;
  logic       tot_enable;
  logic       all_done;

  // COLUMNS AND BUFFERS
  logic [COLUMNS-1:0]       column_done;
  logic [COLUMNS-1:0]       hit_ready;
  logic [COLUMNS-1:0]       hit_valid;
  logic [COLUMNS-1:0][4:0]  hit_pixel;
  logic [COLUMNS-1:0][7:0]  hit_toa;
  logic [COLUMNS-1:0][3:0]  hit_tot;
  logic [COLUMNS-1:0]       buffer_full;
  logic [COLUMNS-1:0]       write_enable;
  logic [COLUMNS-1:0][7:0]  write_address;
  logic [COLUMNS-1:0][31:0] write_data;
  logic [COLUMNS-1:0][8:0]  write_pointer_gray;
  logic [COLUMNS-1:0][8:0]  read_pointer_gray;
  logic [COLUMNS-1:0]       read_enable;
  logic [COLUMNS-1:0][7:0]  read_address;
  logic [COLUMNS-1:0][31:0] read_data_buffer;
  logic [COLUMNS-1:0]       column_scan_in;
  logic [COLUMNS-1:0]       column_scan_out;

  // READOUT
  logic        word_valid;
  logic [19:0] word;
  logic        word_ready;
  logic [7:0]  parity_errors_gray;
  logic [3:0]  scan_out;

  // CLOCKS AND RESETS
  clock_reset u_clock_reset (
    .clk_core(clk_core),
    .clk_ro(clk_ro),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_soft_reset(core_soft_reset),
    .readout_soft_reset(readout_soft_reset),
    .chip_rst_n_core(chip_rst_n_core),
    .core_rst_n(core_rst_n),
    .readout_rst_n(readout_rst_n),
    .spi_rst_n(spi_rst_n),
    .core_buffer_hold(core_buffer_hold),
    .readout_buffer_hold(readout_buffer_hold)
  );

  // SPI AND REGISTERS
  spi_slave u_spi_slave (
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(spi_rst_n),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .read_data(read_data)
  );

  register_file u_register_file (
    .clk(clk_core),
    .rst_n(chip_rst_n_core),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .read_data(read_data),
    .tot_divider(tot_divider),
    .core_soft_reset(core_soft_reset),
    .readout_soft_reset(readout_soft_reset),
    .config_write(config_write),
    .config_data(config_data),
    .config_out(config_out),
    .buffer_full(buffer_full),
    .frame_open(frame_open),
    .shutter_sync(shutter_sync),
    .frame_number(frame_number),
    .parity_errors_gray(parity_errors_gray)
  );

  // The loader is on the chip reset like the chains it shifts, so a
  // configuration write is never lost to a core soft reset.
  config_loader u_config_loader (
    .clk(clk_core),
    .rst_n(chip_rst_n_core),
    .config_write(config_write),
    .config_data(config_data),
    .config_shift(config_shift),
    .config_in(config_in)
  );

  // FRAME SEQUENCER
  assign all_done = &column_done;

  frame_sequencer u_frame_sequencer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .shutter(shutter),
    .all_done(all_done),
    .tot_divider(tot_divider),
    .shutter_sync(shutter_sync),
    .frame_open(frame_open),
    .frame_number(frame_number),
    .tot_enable(tot_enable)
  );

  // DOUBLE COLUMNS
  // Chain k enters double column 2k, leaves double column 2k+1 and ends in the
  // top flops that are stitched in after synthesis.
  for (genvar d = 0; d < COLUMNS; d++) begin : g_dc
    if (d % 2 == 0) begin : g_chain_start
      assign column_scan_in[d] = scan_in[d / 2];
    end else begin : g_chain_next
      assign column_scan_in[d] = column_scan_out[d - 1];
    end

    double_column u_double_column (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .config_rst_n(chip_rst_n_core),
      .shutter_sync(shutter_sync),
      .all_done(all_done),
      .tot_enable(tot_enable),
      .test_pulse(test_pulse),
      .config_shift(config_shift),
      .config_in(config_in[d]),
      .config_out(config_out[d]),
      .hit_ready(hit_ready[d]),
      .hit_valid(hit_valid[d]),
      .hit_pixel(hit_pixel[d]),
      .hit_toa(hit_toa[d]),
      .hit_tot(hit_tot[d]),
      .column_done(column_done[d]),
      .scan_en(scan_en),
      .scan_in(column_scan_in[d]),
      .scan_out(column_scan_out[d]),
      .bias(bias)
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_scan
    assign scan_out[k] = column_scan_out[2 * k + 1];
  end

  // END OF COLUMN AND BUFFERS
  for (genvar d = 0; d < COLUMNS; d++) begin : g_eoc
    end_of_column #(
      .COLUMN(d)
    ) u_end_of_column (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .buffer_hold(core_buffer_hold),
      .hit_valid(hit_valid[d]),
      .hit_pixel(hit_pixel[d]),
      .hit_toa(hit_toa[d]),
      .hit_tot(hit_tot[d]),
      .column_done(column_done[d]),
      .hit_ready(hit_ready[d]),
      .frame_number(frame_number),
      .read_pointer_gray(read_pointer_gray[d]),
      .write_pointer_gray(write_pointer_gray[d]),
      .buffer_full(buffer_full[d]),
      .write_enable(write_enable[d]),
      .write_address(write_address[d]),
      .write_data(write_data[d])
    );

    hit_buffer u_hit_buffer (
      .clk_write(clk_core),
      .write_enable(write_enable[d]),
      .write_address(write_address[d]),
      .write_data(write_data[d]),
      .clk_read(clk_ro),
      .read_enable(read_enable[d]),
      .read_address(read_address[d]),
      .read_data(read_data_buffer[d])
    );
  end

  // BUFFER FULL FLAG
  // Registered, so the pin does not glitch when one buffer fills as another drains.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      buf_full <= 1'b0;
    end else begin
      buf_full <= |buffer_full;
    end
  end

  // READOUT
  drain u_drain (
    .clk(clk_ro),
    .rst_n(readout_rst_n),
    .buffer_hold(readout_buffer_hold),
    .write_pointer_gray(write_pointer_gray),
    .read_pointer_gray(read_pointer_gray),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data_buffer),
    .word_valid(word_valid),
    .word(word),
    .word_ready(word_ready),
    .parity_errors_gray(parity_errors_gray)
  );

  lane_serializer u_lane_serializer (
    .clk(clk_ro),
    .rst_n(readout_rst_n),
    .word_valid(word_valid),
    .word(word),
    .word_ready(word_ready),
    .test_mode(test_mode),
    .scan_out(scan_out),
    .lane_data(lane_data),
    .lane_clk(lane_clk)
  );

endmodule
