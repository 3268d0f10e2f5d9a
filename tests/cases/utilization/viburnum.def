VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN viburnum ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1040000 1040000 ) ;
ROW ROW_0 CoreSite 20000 20000 N DO 2083 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20000 1016220 FS DO 2083 BY 1 STEP 480 0 ;
COMPONENTS 17 ;
    - u_core.g_dc[0].u_double_column double_column + PLACED ( 20000 20000 ) N ;
    - u_core.g_dc[1].u_double_column double_column + PLACED ( 120000 20000 ) N ;
    - u_core.g_dc[2].u_double_column double_column + PLACED ( 220000 20000 ) N ;
    - u_core.g_dc[3].u_double_column double_column + PLACED ( 320000 20000 ) N ;
    - u_core.g_dc[4].u_double_column double_column + PLACED ( 420000 20000 ) N ;
    - u_core.g_dc[5].u_double_column double_column + PLACED ( 520000 20000 ) N ;
    - u_core.g_dc[6].u_double_column double_column + PLACED ( 620000 20000 ) N ;
    - u_core.g_dc[7].u_double_column double_column + PLACED ( 720000 20000 ) N ;
    - u_core.g_eoc[0].u_hit_buffer.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 20000 300000 ) W ;
    - u_core.g_eoc[1].u_hit_buffer.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 140000 300000 ) W ;
    - u_core.g_eoc[2].u_hit_buffer.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 260000 300000 ) W ;
    - u_core.g_eoc[3].u_hit_buffer.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 380000 300000 ) W ;
    - u_core.g_eoc[4].u_hit_buffer.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 500000 300000 ) W ;
    - u_core.g_eoc[5].u_hit_buffer.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 620000 300000 ) W ;
    - u_core.g_eoc[6].u_hit_buffer.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 740000 300000 ) W ;
    - u_core.g_eoc[7].u_hit_buffer.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 860000 300000 ) W ;
    - u_core.u_buffer sg13g2_buf_1 + PLACED ( 500000 20000 ) N ;
END COMPONENTS
END DESIGN
