// Control and status registers behind the SPI request handshake.
module register_file
  import viburnum_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [6:0]  request_address,
  input  logic [15:0] request_data,
  output logic [15:0] read_data,
  output logic [2:0]  tot_divider,
  output logic        core_soft_reset,
  output logic        readout_soft_reset,
  output logic        config_write,
  output logic [7:0]  config_data,
  input  logic [7:0]  config_out,
  input  logic [7:0]  buffer_full,
  input  logic        frame_open,
  input  logic        shutter_sync,
  input  logic [9:0]  frame_number,
  input  logic [7:0]  parity_errors_gray
);

  localparam logic [3:0] SOFT_RESET_LAST = 4'(SOFT_RESET_CYCLES - 1);

  logic        toggle_sync;
  logic        toggle_seen;
  logic        request_strobe;
  logic        request_pending;
  logic        captured_write;
  logic [6:0]  captured_address;
  logic [15:0] captured_data;
  logic        write_strobe;
  logic        read_strobe;
  logic [15:0] scratch;
  logic [3:0]  core_reset_count;
  logic [3:0]  readout_reset_count;
  logic        core_reset_start;
  logic        readout_reset_start;
  logic [7:0]  parity_gray_sync;
  logic [7:0]  parity_errors;
  logic [15:0] read_value;

  // REQUEST HANDSHAKE
  sync_cell #(
    .WIDTH(1)
  ) u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_toggle),
    .q(toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign request_strobe = toggle_sync ^ toggle_seen;

  // The request fields come from the spi_sclk domain. They are loaded only when
  // the synchronized toggle has changed, by which time they have been stable
  // for two core cycles, and they hold until the next complete transaction.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      captured_write <= 1'b0;
      captured_address <= '0;
      captured_data <= '0;
    end else begin
      request_pending <= request_strobe;
      if (request_strobe) begin
        captured_write <= request_write;
        captured_address <= request_address;
        captured_data <= request_data;
      end
    end
  end

  assign write_strobe = request_pending & captured_write;
  assign read_strobe = request_pending & ~captured_write;

  // WRITABLE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tot_divider <= '0;
      scratch <= '0;
    end else if (write_strobe) begin
      if (captured_address == ADDR_CONTROL) begin
        tot_divider <= captured_data[2:0];
      end
      if (captured_address == ADDR_SCRATCH) begin
        scratch <= captured_data;
      end
    end
  end

  // CONFIGURATION WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_write <= 1'b0;
      config_data <= '0;
    end else begin
      config_write <= write_strobe & (captured_address == ADDR_CONFIG_SHIFT);
      if (write_strobe && captured_address == ADDR_CONFIG_SHIFT) begin
        config_data <= captured_data[7:0];
      end
    end
  end

  // SOFT RESET PULSES
  // Each pulse comes from a flop of its own, because it asserts a reset
  // asynchronously. These counters are on the chip reset, outside the resets
  // they drive, so a pulse always lasts 16 cycles and a start bit written
  // while its pulse runs is ignored.
  assign core_reset_start = write_strobe & (captured_address == ADDR_SOFT_RESET) & captured_data[0];
  assign readout_reset_start = write_strobe & (captured_address == ADDR_SOFT_RESET) & captured_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_soft_reset <= 1'b0;
      core_reset_count <= '0;
    end else if (core_soft_reset) begin
      if (core_reset_count == SOFT_RESET_LAST) begin
        core_soft_reset <= 1'b0;
        core_reset_count <= '0;
      end else begin
        core_reset_count <= core_reset_count + 4'd1;
      end
    end else if (core_reset_start) begin
      core_soft_reset <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_soft_reset <= 1'b0;
      readout_reset_count <= '0;
    end else if (readout_soft_reset) begin
      if (readout_reset_count == SOFT_RESET_LAST) begin
        readout_soft_reset <= 1'b0;
        readout_reset_count <= '0;
      end else begin
        readout_reset_count <= readout_reset_count + 4'd1;
      end
    end else if (readout_reset_start) begin
      readout_soft_reset <= 1'b1;
    end
  end

  // PARITY ERROR COUNT
  // The count is Gray coded in the readout domain, so one bit changes at a
  // time and the bits can be synchronized one by one. A readout reset clears
  // it in one step, so a read in the first few cycles of that reset may return
  // any value.
  sync_cell #(
    .WIDTH(8)
  ) u_parity_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(parity_errors_gray),
    .q(parity_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      parity_errors[i] = ^(parity_gray_sync >> i);
    end
  end

  // READ SELECT
  always_comb begin
    case (captured_address)
      ADDR_CHIP_ID: read_value = CHIP_ID;
      ADDR_CONTROL: read_value = {13'd0, tot_divider};
      ADDR_CONFIG_OUT: read_value = {8'd0, config_out};
      ADDR_STATUS: read_value = {6'd0, shutter_sync, frame_open, buffer_full};
      ADDR_FRAME: read_value = {6'd0, frame_number};
      ADDR_PARITY_ERRORS: read_value = {8'd0, parity_errors};
      ADDR_SCRATCH: read_value = scratch;
      default: read_value = '0;
    endcase
  end

  // HOLDING REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_strobe) begin
      read_data <= read_value;
    end
  end

endmodule
