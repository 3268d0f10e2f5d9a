VERSION 5.8 ;
DESIGN double_column ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 168000 846720 ) ;
COMPONENTS 5 ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 84000 400000 ) N ;
    - g_sp\[0\].u_superpixel.g_px\[0\].u_pixel.hit$_DFFE_PNNP_ sg13g2_sdfrbpq_1 + PLACED ( 60000 3780 ) N ;
    - g_sp\[0\].u_superpixel.g_px\[0\].u_pixel._001_ sg13g2_nand2_1 + PLACED ( 70000 3780 ) N ;
    - g_sp\[0\].u_superpixel.g_px\[0\].u_pixel.u_frontend pixel_frontend + FIXED ( 0 0 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 80000 3780 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - hit_valid + NET hit_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( g_sp\[0\].u_superpixel.g_px\[0\].u_pixel.hit$_DFFE_PNNP_ CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( g_sp\[0\].u_superpixel.g_px\[0\].u_pixel.hit$_DFFE_PNNP_ RESET_B ) + USE SIGNAL ;
    - disc ( g_sp\[0\].u_superpixel.g_px\[0\].u_pixel.u_frontend disc ) ( g_sp\[0\].u_superpixel.g_px\[0\].u_pixel._001_ A ) + USE SIGNAL ;
    - _002_ ( g_sp\[0\].u_superpixel.g_px\[0\].u_pixel._001_ Y ) ( g_sp\[0\].u_superpixel.g_px\[0\].u_pixel.hit$_DFFE_PNNP_ D ) + USE SIGNAL ;
END NETS
END DESIGN
