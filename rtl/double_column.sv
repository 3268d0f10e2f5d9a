// Double column partition: two pixel columns, their superpixels and the column arbiter.
module double_column
  import viburnum_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       config_rst_n,
  input  logic       shutter_sync,
  input  logic       all_done,
  input  logic       tot_enable,
  input  logic       test_pulse,
  input  logic       config_shift,
  input  logic       config_in,
  output logic       config_out,
  input  logic       hit_ready,
  output logic       hit_valid,
  output logic [4:0] hit_pixel,
  output logic [7:0] hit_toa,
  output logic [3:0] hit_tot,
  output logic       column_done,
  input  logic       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       scan_in,         // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       scan_out,
  input  logic [2:0] bias             // analog, to every front end
);

  localparam int SUPERPIXEL_PIXELS = PIXELS / SUPERPIXELS;

  logic                          frame_open;
  logic [PIXELS-1:0]             grant;
  logic [PIXELS-1:0]             hit;
  logic [PIXELS-1:0][7:0]        toa;
  logic [PIXELS-1:0][3:0]        tot;
  logic [SUPERPIXELS-1:0]        superpixel_hit;
  logic [SUPERPIXELS:0]          chain;

  // SUPERPIXELS
  assign chain[0] = config_in;

  for (genvar s = 0; s < SUPERPIXELS; s++) begin : g_sp
    superpixel u_superpixel (
      .clk            (clk),
      .rst_n          (rst_n),
      .config_rst_n   (config_rst_n),
      .config_shift   (config_shift),
      .scan_en        (scan_en),
      .config_in      (chain[s]),
      .config_out     (chain[s+1]),
      .frame_open     (frame_open),
      .tot_enable     (tot_enable),
      .test_pulse     (test_pulse),
      .grant          (grant[SUPERPIXEL_PIXELS*s +: SUPERPIXEL_PIXELS]),
      .hit            (hit[SUPERPIXEL_PIXELS*s +: SUPERPIXEL_PIXELS]),
      .superpixel_hit (superpixel_hit[s]),
      .toa            (toa[SUPERPIXEL_PIXELS*s +: SUPERPIXEL_PIXELS]),
      .tot            (tot[SUPERPIXEL_PIXELS*s +: SUPERPIXEL_PIXELS]),
      .bias           (bias)
    );
  end

  assign config_out = chain[SUPERPIXELS];

  // ARBITER
  column_arbiter u_column_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .shutter_sync   (shutter_sync),
    .all_done       (all_done),
    .hit_ready      (hit_ready),
    .hit            (hit),
    .superpixel_hit (superpixel_hit),
    .toa            (toa),
    .tot            (tot),
    .frame_open     (frame_open),
    .grant          (grant),
    .hit_valid      (hit_valid),
    .hit_pixel      (hit_pixel),
    .hit_toa        (hit_toa),
    .hit_tot        (hit_tot),
    .column_done    (column_done)
  );

  // SCAN
  assign scan_out = 1'b0;

endmodule
