VERSION 5.8 ;
DESIGN viburnum ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2525000 2525000 ) ;
COMPONENTS 4 ;
    - u_pad_left_clk_core sg13g2_IOPadIn + FIXED ( 140000 1160000 ) FW ;
    - u_clock_clk_core_trunk_0 sg13g2_buf_16 + PLACED ( 400000 1160000 ) N ;
    - u_core.g_dc\[0\].u_double_column double_column + FIXED ( 590400 1307880 ) N ;
    - u_core.u_frame_sequencer.frame_open$_DFF_PPN_ sg13g2_sdfrbpq_1 + PLACED ( 420000 1160000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - clk_core ( PIN clk_core ) ( u_pad_left_clk_core pad ) + USE SIGNAL ;
    - _00705_ ( u_pad_left_clk_core p2c ) ( u_clock_clk_core_trunk_0 A ) + USE SIGNAL ;
    - clknet_clk_core ( u_clock_clk_core_trunk_0 X ) ( u_core.g_dc\[0\].u_double_column clk ) ( u_core.u_frame_sequencer.frame_open$_DFF_PPN_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
