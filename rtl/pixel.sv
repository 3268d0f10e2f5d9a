// Pixel logic: discriminator synchronizer, hit flag, TOA and TOT counters and configuration bits.
module pixel (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       config_clk,
  input  logic       config_rst_n,
  input  logic       config_in,
  output logic       config_out,
  input  logic       frame_open,
  input  logic       tot_enable,
  input  logic       test_pulse,
  input  logic       grant,
  output logic       hit,
  output logic [7:0] toa,
  output logic [3:0] tot,
  input  logic [2:0] bias
);

  logic [3:0] trim;
  logic       mask;
  logic       test;
  logic       disc;
  logic       disc_sync;
  logic       disc_last;
  logic       disc_rise;
  logic       record;
  logic       toa_count;
  logic       tot_count;
  logic       tot_active;      // discriminator still high since the hit

  // FRONT END
  assign test = test_pulse & ~mask;

  pixel_frontend u_frontend (
    .disc (disc),
    .trim (trim),
    .mask (mask),
    .test (test),
    .bias (bias)
  );

  // DISCRIMINATOR EDGE
  sync_cell #(
    .WIDTH (1)
  ) u_disc_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (disc),
    .q     (disc_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disc_last <= 1'b0;
    end else begin
      disc_last <= disc_sync;
    end
  end

  assign disc_rise = disc_sync & ~disc_last;
  assign record = disc_rise & frame_open & ~mask & ~hit;

  // HIT FLAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else if (record) begin
      hit <= 1'b1;
    end else if (grant) begin
      hit <= 1'b0;
    end
  end

  // TIME OF ARRIVAL
  assign toa_count = frame_open & hit & ~(&toa);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toa <= '0;
    end else if (record) begin
      toa <= '0;
    end else if (toa_count) begin
      toa <= toa + 8'd1;
    end
  end

  // TIME OVER THRESHOLD
  assign tot_count = frame_open & hit & tot_active & disc_sync & tot_enable & ~(&tot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tot_active <= 1'b0;
    end else if (record) begin
      tot_active <= 1'b1;
    end else if (!disc_sync) begin
      tot_active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tot <= '0;
    end else if (record) begin
      tot <= 4'd1;
    end else if (tot_count) begin
      tot <= tot + 4'd1;
    end
  end

  // CONFIGURATION CHAIN
  always_ff @(posedge config_clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      trim <= '0;
      mask <= 1'b0;
    end else begin
      trim <= {trim[2:0], config_in};
      mask <= trim[3];
    end
  end

  assign config_out = mask;

endmodule
