// Pixel logic: discriminator synchronizer, hit flag, TOA and TOT counters and configuration bits.
module pixel (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       config_clk,
  input  logic       config_rst_n,
  input  logic       config_in,
  output logic       config_out,
  input  logic       scan_en,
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
  logic       read_wait;       // hit held after the frame closed, until its grant
  logic       tot_release;
  logic       gate_enable;
  logic       clk_gated;
  logic       hit_next;
  logic [7:0] toa_next;
  logic       tot_active_next;
  logic [3:0] tot_next;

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

  // COUNTER CLOCK GATE
  // The hit, TOA and TOT flops change only on a record, while a counter runs, while a hit waits
  // for its grant after the frame has closed, and as tot_active clears. Their clock stops
  // otherwise. The gate is open in scan shift, so that the chain keeps its length, and in reset,
  // so that the flops see clock edges then and leave reset cleared where the reset had no edge.
  assign toa_count = frame_open & hit & ~(&toa);
  assign tot_count = frame_open & hit & tot_active & disc_sync & tot_enable & ~(&tot);
  assign read_wait = hit & ~frame_open;
  assign tot_release = tot_active & ~disc_sync;
  assign gate_enable = record | toa_count | tot_count | read_wait | tot_release | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  // NEXT STATE
  always_comb begin
    hit_next = hit;
    if (record) begin
      hit_next = 1'b1;
    end else if (grant) begin
      hit_next = 1'b0;
    end
  end

  always_comb begin
    toa_next = toa;
    if (record) begin
      toa_next = '0;
    end else if (toa_count) begin
      toa_next = toa + 8'd1;
    end
  end

  always_comb begin
    tot_active_next = tot_active;
    if (record) begin
      tot_active_next = 1'b1;
    end else if (!disc_sync) begin
      tot_active_next = 1'b0;
    end
  end

  always_comb begin
    tot_next = tot;
    if (record) begin
      tot_next = 4'd1;
    end else if (tot_count) begin
      tot_next = tot + 4'd1;
    end
  end

  // HIT, TIME OF ARRIVAL AND TIME OVER THRESHOLD
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
      toa <= '0;
      tot_active <= 1'b0;
      tot <= '0;
    end else begin
      hit <= hit_next;
      toa <= toa_next;
      tot_active <= tot_active_next;
      tot <= tot_next;
    end
  end

  // GATE ENABLE
  // Every bench run checks that the enable covers each cycle in which a gated flop would change,
  // and that the gate stays closed while the pixel holds nothing. The reset is sampled with the
  // other terms, so that the edge that releases it, with the gate still open, is not judged.
  gate_covers_change: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && !gate_enable |-> {hit_next, toa_next, tot_active_next, tot_next} == {hit, toa, tot_active, tot});

  gate_closed_idle: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && gate_enable |-> record | hit | tot_active);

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
