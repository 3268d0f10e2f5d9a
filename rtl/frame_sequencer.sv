// Frame sequencer: shutter synchronizer, frame state, frame number and the divided TOT enable.
module frame_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       shutter,
  input  logic       all_done,
  input  logic [2:0] tot_divider,
  output logic       shutter_sync,
  output logic       frame_open,
  output logic [9:0] frame_number,
  output logic       tot_enable
);

  logic       opening;
  logic       opened_before;
  logic [6:0] tot_count;
  logic [6:0] tot_mask;

  // SHUTTER
  sync_cell #(
    .WIDTH(1)
  ) u_shutter_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(shutter),
    .q(shutter_sync)
  );

  // FRAME STATE
  // Same register as the frame_open of every column arbiter, so the sequencer and the
  // columns open and close on the same edges.
  assign opening = ~frame_open & shutter_sync & all_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (frame_open) begin
      frame_open <= shutter_sync;
    end else begin
      frame_open <= shutter_sync & all_done;
    end
  end

  // FRAME NUMBER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened_before <= 1'b0;
      frame_number <= '0;
    end else if (opening) begin
      opened_before <= 1'b1;
      frame_number <= frame_number + 10'(opened_before);
    end
  end

  // TOT ENABLE
  assign tot_mask = ~(7'h7f << tot_divider);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tot_count <= '0;
      tot_enable <= 1'b0;
    end else begin
      tot_count <= tot_count + 7'd1;
      tot_enable <= (tot_count & tot_mask) == 7'd0;
    end
  end

endmodule
