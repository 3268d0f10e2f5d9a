VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN double_column ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 168000 846720 ) ;
ROW ROW_0 CoreSite 27360 7560 N DO 236 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_frontend pixel_frontend + PLACED ( 0 7560 ) N ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 60000 7560 ) N ;
    - u_gate sg13g2_nand2_1 + PLACED ( 80000 7560 ) N ;
    - u_fill sg13g2_fill_2 + PLACED ( 90000 7560 ) N ;
END COMPONENTS
END DESIGN
