// Mode-0 SPI slave for 24-bit register transactions.
module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  output logic        request_toggle,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [15:0] request_data,
  input  logic [15:0] read_data
);

  localparam logic [4:0] LAST_EDGE = 5'd23;   // bit count before the 24th edge
  localparam logic [4:0] READ_EDGE = 5'd7;    // bit count before the 8th edge
  localparam logic [4:0] DONE = 5'd24;

  logic        transaction_rst_n;
  logic [4:0]  bit_count;
  logic [22:0] mosi_shift;
  logic [15:0] miso_shift;

  // The clear is released without a synchronizer because spi_sclk is idle
  // while spi_cs_n is high. Its release is timed as recovery to the first edge.
  assign transaction_rst_n = rst_n & ~spi_cs_n;

  // BIT COUNTER
  always_ff @(posedge spi_sclk or negedge transaction_rst_n) begin
    if (!transaction_rst_n) begin
      bit_count <= '0;
    end else if (bit_count != DONE) begin
      bit_count <= bit_count + 5'd1;
    end
  end

  // MOSI SHIFT REGISTER
  always_ff @(posedge spi_sclk or negedge transaction_rst_n) begin
    if (!transaction_rst_n) begin
      mosi_shift <= '0;
    end else if (bit_count != DONE) begin
      mosi_shift <= {mosi_shift[21:0], spi_mosi};
    end
  end

  // REQUEST
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else if (bit_count == LAST_EDGE) begin
      request_toggle <= ~request_toggle;
      request_write <= mosi_shift[22];
      request_address <= mosi_shift[21:15];
      request_data <= {mosi_shift[14:0], spi_mosi};
    end
  end

  // MISO SHIFT REGISTER
  // read_data is a core-domain register loaded here without a synchronizer.
  // It is stable at this edge: the holding register changes only within 8 core
  // cycles after a read request ends, and the next transaction's 8th edge comes
  // at least 8 spi_sclk periods later.
  always_ff @(posedge spi_sclk or negedge transaction_rst_n) begin
    if (!transaction_rst_n) begin
      miso_shift <= '0;
    end else if (bit_count == READ_EDGE) begin
      miso_shift <= read_data;
    end else begin
      miso_shift <= {miso_shift[14:0], 1'b0};
    end
  end

  assign spi_miso = miso_shift[15];

endmodule
