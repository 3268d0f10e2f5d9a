// Superpixel of 2 x 4 pixels with its configuration clock gate and hit flag.
module superpixel
  import viburnum_pkg::*;
#(
  localparam int SUPERPIXEL_PIXELS = PIXELS / SUPERPIXELS
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              config_rst_n,
  input  logic                              config_shift,
  input  logic                              scan_en,
  input  logic                              config_in,
  output logic                              config_out,
  input  logic                              frame_open,
  input  logic                              tot_enable,
  input  logic                              test_pulse,
  input  logic [SUPERPIXEL_PIXELS-1:0]      grant,
  output logic [SUPERPIXEL_PIXELS-1:0]      hit,
  output logic                              superpixel_hit,
  output logic [SUPERPIXEL_PIXELS-1:0][7:0] toa,
  output logic [SUPERPIXEL_PIXELS-1:0][3:0] tot,
  input  logic [2:0]                        bias
);

  logic                       config_clk;
  logic                       config_enable;
  logic [SUPERPIXEL_PIXELS:0] chain;

  // CONFIGURATION CLOCK
  // The gate also opens while the chain is in reset, so that its flops see
  // clock edges then and leave reset cleared even where the reset had no edge.
  assign config_enable = config_shift | ~config_rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .clk_gated   (config_clk)
  );

  // PIXELS
  assign chain[0] = config_in;

  for (genvar p = 0; p < SUPERPIXEL_PIXELS; p++) begin : g_px
    pixel u_pixel (
      .clk          (clk),
      .rst_n        (rst_n),
      .config_clk   (config_clk),
      .config_rst_n (config_rst_n),
      .config_in    (chain[p]),
      .config_out   (chain[p+1]),
      .scan_en      (scan_en),
      .frame_open   (frame_open),
      .tot_enable   (tot_enable),
      .test_pulse   (test_pulse),
      .grant        (grant[p]),
      .hit          (hit[p]),
      .toa          (toa[p]),
      .tot          (tot[p]),
      .bias         (bias)
    );
  end

  assign config_out = chain[SUPERPIXEL_PIXELS];

  // HIT FLAG
  assign superpixel_hit = |hit;

endmodule
