// Frame state, one-cycle hit priority, column data bus and column register of a double column.
module column_arbiter
  import viburnum_pkg::*;
#(
  localparam int SUPERPIXEL_PIXELS = PIXELS / SUPERPIXELS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   shutter_sync,
  input  logic                   all_done,
  input  logic                   hit_ready,
  input  logic [PIXELS-1:0]      hit,
  input  logic [SUPERPIXELS-1:0] superpixel_hit,
  input  logic [PIXELS-1:0][7:0] toa,
  input  logic [PIXELS-1:0][3:0] tot,
  output logic                   frame_open,
  output logic [PIXELS-1:0]      grant,
  output logic                   hit_valid,
  output logic [4:0]             hit_pixel,
  output logic [7:0]             hit_toa,
  output logic [3:0]             hit_tot,
  output logic                   column_done
);

  localparam int N = SUPERPIXEL_PIXELS;

  logic                          frame_opening;
  logic                          grant_enable;        // frame closed and the end of column has room
  logic                          transfer;
  logic                          several_hits;        // two or more pixels hold a hit
  logic                          column_busy;

  logic [SUPERPIXELS-1:0][N-1:0] local_hit;
  logic [SUPERPIXELS-1:0][N-1:0] local_below;
  logic [SUPERPIXELS-1:0][N-1:0] local_select;
  logic [SUPERPIXELS-1:0]        local_several_hits;
  logic [SUPERPIXELS-1:0][2:0]   local_index;
  logic [SUPERPIXELS-1:0][7:0]   local_toa;
  logic [SUPERPIXELS-1:0][3:0]   local_tot;

  logic [SUPERPIXELS-1:0]        superpixel_below;
  logic [SUPERPIXELS-1:0]        superpixel_select;
  logic [1:0]                    superpixel_index;

  logic [4:0]                    bus_pixel;
  logic [7:0]                    bus_toa;
  logic [3:0]                    bus_tot;

  // FRAME STATE
  assign frame_opening = ~frame_open & shutter_sync & all_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else begin
      frame_open <= shutter_sync & (frame_open | all_done);
    end
  end

  // Selection runs on the hit flags, and the closed frame qualifies it at the
  // end. A pixel is pending only while frame_open is 0, so the result is the
  // same, and the close register stays off the column-length wires.

  // PRIORITY INSIDE EACH SUPERPIXEL
  for (genvar s = 0; s < SUPERPIXELS; s++) begin : g_local
    assign local_hit[s] = hit[N*s +: N];

    for (genvar p = 0; p < N; p++) begin : g_below
      if (p == 0) begin : g_first
        assign local_below[s][p] = 1'b0;
      end else begin : g_other
        assign local_below[s][p] = |local_hit[s][p-1:0];
      end
    end

    assign local_select[s] = local_hit[s] & ~local_below[s];
    assign local_several_hits[s] = |(local_hit[s] & local_below[s]);

    for (genvar k = 0; k < 3; k++) begin : g_index
      logic [N-1:0] weight;
      for (genvar p = 0; p < N; p++) begin : g_weight
        assign weight[p] = ((p >> k) & 1) == 1;
      end
      assign local_index[s][k] = |(local_select[s] & weight);
    end

    for (genvar b = 0; b < 8; b++) begin : g_toa
      logic [N-1:0] column_bit;
      for (genvar p = 0; p < N; p++) begin : g_pixel
        assign column_bit[p] = toa[N*s+p][b];
      end
      assign local_toa[s][b] = |(local_select[s] & column_bit);
    end

    for (genvar b = 0; b < 4; b++) begin : g_tot
      logic [N-1:0] column_bit;
      for (genvar p = 0; p < N; p++) begin : g_pixel
        assign column_bit[p] = tot[N*s+p][b];
      end
      assign local_tot[s][b] = |(local_select[s] & column_bit);
    end
  end

  // PRIORITY ACROSS SUPERPIXELS
  for (genvar s = 0; s < SUPERPIXELS; s++) begin : g_skip
    if (s == 0) begin : g_first
      assign superpixel_below[s] = 1'b0;
    end else begin : g_other
      assign superpixel_below[s] = |superpixel_hit[s-1:0];
    end
  end

  assign superpixel_select = superpixel_hit & ~superpixel_below;
  assign several_hits = |(superpixel_hit & superpixel_below) | |(superpixel_select & local_several_hits);

  // GRANT
  assign grant_enable = ~frame_open & hit_ready;
  assign transfer = grant_enable & (|superpixel_hit);

  for (genvar s = 0; s < SUPERPIXELS; s++) begin : g_grant
    assign grant[N*s +: N] = local_select[s] & {N{superpixel_select[s] & grant_enable}};
  end

  // COLUMN DATA BUS
  for (genvar k = 0; k < 2; k++) begin : g_superpixel_index
    logic [SUPERPIXELS-1:0] weight;
    for (genvar s = 0; s < SUPERPIXELS; s++) begin : g_weight
      assign weight[s] = ((s >> k) & 1) == 1;
    end
    assign superpixel_index[k] = |(superpixel_select & weight);
  end

  for (genvar k = 0; k < 3; k++) begin : g_pixel_index
    logic [SUPERPIXELS-1:0] column_bit;
    for (genvar s = 0; s < SUPERPIXELS; s++) begin : g_superpixel
      assign column_bit[s] = local_index[s][k];
    end
    assign bus_pixel[k] = |(superpixel_select & column_bit);
  end

  assign bus_pixel[4:3] = superpixel_index;

  for (genvar b = 0; b < 8; b++) begin : g_bus_toa
    logic [SUPERPIXELS-1:0] column_bit;
    for (genvar s = 0; s < SUPERPIXELS; s++) begin : g_superpixel
      assign column_bit[s] = local_toa[s][b];
    end
    assign bus_toa[b] = |(superpixel_select & column_bit);
  end

  for (genvar b = 0; b < 4; b++) begin : g_bus_tot
    logic [SUPERPIXELS-1:0] column_bit;
    for (genvar s = 0; s < SUPERPIXELS; s++) begin : g_superpixel
      assign column_bit[s] = local_tot[s][b];
    end
    assign bus_tot[b] = |(superpixel_select & column_bit);
  end

  // COLUMN REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_pixel <= '0;
      hit_toa <= '0;
      hit_tot <= '0;
    end else begin
      hit_valid <= transfer;
      hit_pixel <= bus_pixel;
      hit_toa <= bus_toa;
      hit_tot <= bus_tot;
    end
  end

  // The register holds the complement of column_done, so that it resets to 0
  // like every flop of the kit. It is cleared with the last transfer, or with
  // room in the end of column when nothing is pending, and only once this
  // column's own register has closed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_busy <= 1'b0;
    end else if (frame_opening) begin
      column_busy <= 1'b1;
    end else if (grant_enable & ~several_hits) begin
      column_busy <= 1'b0;
    end
  end

  assign column_done = ~column_busy;

endmodule
