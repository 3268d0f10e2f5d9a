// Viburnum-ROC chip top: the core and its ring of 64 pad cells.
module viburnum (
  input  wire       clk_core,
  input  wire       clk_ro,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  input  wire       rst_n,
  input  wire       shutter,
  input  wire       test_pulse,
  output wire [7:0] lane_data,
  output wire       lane_clk,
  output wire       buf_full,
  input  wire       scan_en,
  input  wire       test_mode,
  input  wire [3:0] scan_in,
  inout  wire [2:0] bias
);

  // PIN SIDE OF THE INPUT PADS
  // The kit's pad model declares pad as inout, and Verilator rejects a top
  // input wired straight to it (ASSIGNIN). Each input pin therefore reaches
  // its pad through a net of its own.
  wire       clk_core_pad;
  wire       clk_ro_pad;
  wire       spi_sclk_pad;
  wire       spi_cs_n_pad;
  wire       spi_mosi_pad;
  wire       rst_n_pad;
  wire       shutter_pad;
  wire       test_pulse_pad;
  wire       scan_en_pad;
  wire       test_mode_pad;
  wire [3:0] scan_in_pad;

  assign clk_core_pad = clk_core;
  assign clk_ro_pad = clk_ro;
  assign spi_sclk_pad = spi_sclk;
  assign spi_cs_n_pad = spi_cs_n;
  assign spi_mosi_pad = spi_mosi;
  assign rst_n_pad = rst_n;
  assign shutter_pad = shutter;
  assign test_pulse_pad = test_pulse;
  assign scan_en_pad = scan_en;
  assign test_mode_pad = test_mode;
  assign scan_in_pad = scan_in;

  // CORE SIDE OF THE PADS
  wire       clk_core_p2c;
  wire       clk_ro_p2c;
  wire       spi_sclk_p2c;
  wire       spi_cs_n_p2c;
  wire       spi_mosi_p2c;
  wire       spi_miso_c2p;
  wire       rst_n_p2c;
  wire       shutter_p2c;
  wire       test_pulse_p2c;
  wire [7:0] lane_data_c2p;
  wire       lane_clk_c2p;
  wire       buf_full_c2p;
  wire       scan_en_p2c;
  wire       test_mode_p2c;
  wire [3:0] scan_in_p2c;
  wire [2:0] bias_padres;

  // CORE
  viburnum_core u_core (
    .clk_core(clk_core_p2c),
    .clk_ro(clk_ro_p2c),
    .spi_sclk(spi_sclk_p2c),
    .spi_cs_n(spi_cs_n_p2c),
    .spi_mosi(spi_mosi_p2c),
    .spi_miso(spi_miso_c2p),
    .rst_n(rst_n_p2c),
    .shutter(shutter_p2c),
    .test_pulse(test_pulse_p2c),
    .lane_data(lane_data_c2p),
    .lane_clk(lane_clk_c2p),
    .buf_full(buf_full_c2p),
    .scan_en(scan_en_p2c),
    .test_mode(test_mode_p2c),
    .scan_in(scan_in_p2c),
    .bias(bias_padres)
  );

  // The pads' supply pins, and both pins of the VDDA and VSSA pads, are left
  // unconnected here and joined to their nets by the flow's global supply
  // connection. Pads that drive no signal are kept by attribute.
  //
  // spi_miso and buf_full use the 16 mA driver. The 4 mA one is rated for only
  // 0.66 pF at the slow corner and takes about 8.6 ns into 10 pF, while the
  // 16 mA pad takes about 4 ns into 9 pF, well inside the SPI output budget.

  // LEFT SIDE, BOTTOM TO TOP
  (* keep *) sg13g2_IOPadIOVss u_pad_left_iovss_0 ();

  sg13g2_IOPadOut16mA u_pad_left_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_c2p)
  );

  sg13g2_IOPadIn u_pad_left_spi_mosi (
    .pad(spi_mosi_pad),
    .p2c(spi_mosi_p2c)
  );

  sg13g2_IOPadIn u_pad_left_spi_cs_n (
    .pad(spi_cs_n_pad),
    .p2c(spi_cs_n_p2c)
  );

  sg13g2_IOPadIn u_pad_left_spi_sclk (
    .pad(spi_sclk_pad),
    .p2c(spi_sclk_p2c)
  );

  sg13g2_IOPadIn u_pad_left_rst_n (
    .pad(rst_n_pad),
    .p2c(rst_n_p2c)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_left_vdd_0 ();

  sg13g2_IOPadIn u_pad_left_clk_core (
    .pad(clk_core_pad),
    .p2c(clk_core_p2c)
  );

  (* keep *) sg13g2_IOPadVss u_pad_left_vss_0 ();

  sg13g2_IOPadIn u_pad_left_shutter (
    .pad(shutter_pad),
    .p2c(shutter_p2c)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_left_vdd_1 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_left_iovdd_0 ();

  sg13g2_IOPadIn u_pad_left_test_pulse (
    .pad(test_pulse_pad),
    .p2c(test_pulse_p2c)
  );

  (* keep *) sg13g2_IOPadVss u_pad_left_vss_1 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_left_iovss_1 ();

  (* keep *) sg13g2_IOPadVdd u_pad_left_vdd_2 ();

  // BOTTOM SIDE, LEFT TO RIGHT
  (* keep *) sg13g2_IOPadVdd u_pad_bottom_vdd_0 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_bottom_iovdd_0 ();

  sg13g2_IOPadOut30mA u_pad_bottom_lane_data_0 (
    .pad(lane_data[0]),
    .c2p(lane_data_c2p[0])
  );

  sg13g2_IOPadOut30mA u_pad_bottom_lane_data_1 (
    .pad(lane_data[1]),
    .c2p(lane_data_c2p[1])
  );

  sg13g2_IOPadOut30mA u_pad_bottom_lane_data_2 (
    .pad(lane_data[2]),
    .c2p(lane_data_c2p[2])
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_bottom_iovss_0 ();

  sg13g2_IOPadOut30mA u_pad_bottom_lane_data_3 (
    .pad(lane_data[3]),
    .c2p(lane_data_c2p[3])
  );

  (* keep *) sg13g2_IOPadVss u_pad_bottom_vss_0 ();

  sg13g2_IOPadOut30mA u_pad_bottom_lane_clk (
    .pad(lane_clk),
    .c2p(lane_clk_c2p)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_bottom_vdd_1 ();

  sg13g2_IOPadOut30mA u_pad_bottom_lane_data_4 (
    .pad(lane_data[4]),
    .c2p(lane_data_c2p[4])
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_bottom_iovdd_1 ();

  sg13g2_IOPadOut30mA u_pad_bottom_lane_data_5 (
    .pad(lane_data[5]),
    .c2p(lane_data_c2p[5])
  );

  sg13g2_IOPadOut30mA u_pad_bottom_lane_data_6 (
    .pad(lane_data[6]),
    .c2p(lane_data_c2p[6])
  );

  sg13g2_IOPadOut30mA u_pad_bottom_lane_data_7 (
    .pad(lane_data[7]),
    .c2p(lane_data_c2p[7])
  );

  (* keep *) sg13g2_IOPadVss u_pad_bottom_vss_1 ();

  // RIGHT SIDE, BOTTOM TO TOP
  (* keep *) sg13g2_IOPadVss u_pad_right_vss_0 ();

  sg13g2_IOPadIn u_pad_right_clk_ro (
    .pad(clk_ro_pad),
    .p2c(clk_ro_p2c)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_right_vdd_0 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_right_iovdd_0 ();

  sg13g2_IOPadOut16mA u_pad_right_buf_full (
    .pad(buf_full),
    .c2p(buf_full_c2p)
  );

  (* keep *) sg13g2_IOPadVss u_pad_right_vss_1 ();

  sg13g2_IOPadIn u_pad_right_scan_en (
    .pad(scan_en_pad),
    .p2c(scan_en_p2c)
  );

  sg13g2_IOPadIn u_pad_right_test_mode (
    .pad(test_mode_pad),
    .p2c(test_mode_p2c)
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_right_iovss_0 ();

  sg13g2_IOPadIn u_pad_right_scan_in_0 (
    .pad(scan_in_pad[0]),
    .p2c(scan_in_p2c[0])
  );

  sg13g2_IOPadIn u_pad_right_scan_in_1 (
    .pad(scan_in_pad[1]),
    .p2c(scan_in_p2c[1])
  );

  (* keep *) sg13g2_IOPadVdd u_pad_right_vdd_1 ();

  sg13g2_IOPadIn u_pad_right_scan_in_2 (
    .pad(scan_in_pad[2]),
    .p2c(scan_in_p2c[2])
  );

  sg13g2_IOPadIn u_pad_right_scan_in_3 (
    .pad(scan_in_pad[3]),
    .p2c(scan_in_p2c[3])
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_right_iovdd_1 ();

  (* keep *) sg13g2_IOPadVss u_pad_right_vss_2 ();

  // TOP SIDE, LEFT TO RIGHT
  (* keep *) sg13g2_IOPadVdd u_pad_top_vdd_0 ();

  (* keep *) sg13g2_IOPadVss u_pad_top_vss_0 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_top_iovdd_0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_top_vdd_1 ();

  (* keep *) sg13g2_IOPadAnalog u_pad_top_vssa_0 ();

  (* keep *) sg13g2_IOPadAnalog u_pad_top_vdda_0 ();

  (* keep *) sg13g2_IOPadAnalog u_pad_top_bias_0 (
    .pad(bias[0]),
    .padres(bias_padres[0])
  );

  (* keep *) sg13g2_IOPadAnalog u_pad_top_bias_1 (
    .pad(bias[1]),
    .padres(bias_padres[1])
  );

  (* keep *) sg13g2_IOPadAnalog u_pad_top_bias_2 (
    .pad(bias[2]),
    .padres(bias_padres[2])
  );

  (* keep *) sg13g2_IOPadAnalog u_pad_top_vdda_1 ();

  (* keep *) sg13g2_IOPadAnalog u_pad_top_vssa_1 ();

  (* keep *) sg13g2_IOPadVss u_pad_top_vss_1 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_top_iovss_0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_top_vdd_2 ();

  (* keep *) sg13g2_IOPadVss u_pad_top_vss_2 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_top_iovss_1 ();

endmodule
