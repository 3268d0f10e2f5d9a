VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN double_column ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 168000 846720 ) ;
ROW ROW_0 CoreSite 27360 7560 N DO 236 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_column_arbiter.state_0 sg13g2_dfrbpq_1 + PLACED ( 30000 7560 ) N ;
    - u_column_arbiter.state_1 sg13g2_dfrbpq_1 + PLACED ( 40000 7560 ) N ;
    - u_column_arbiter.state_2 sg13g2_dfrbpq_1 + PLACED ( 50000 7560 ) N ;
    - u_column_arbiter.state_3 sg13g2_dfrbpq_1 + PLACED ( 60000 7560 ) N ;
    - u_column_arbiter.state_4 sg13g2_dfrbpq_1 + PLACED ( 70000 7560 ) N ;
    - u_column_arbiter.state_5 sg13g2_dfrbpq_1 + PLACED ( 80000 7560 ) N ;
    - u_column_arbiter.state_6 sg13g2_dfrbpq_1 + PLACED ( 90000 7560 ) N ;
    - u_column_arbiter.state_7 sg13g2_dfrbpq_1 + PLACED ( 100000 7560 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 38000 11340 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 46000 11340 ) FS ;
    - hold3 sg13g2_dlygate4sd3_1 + PLACED ( 54000 11340 ) FS ;
    - hold4 sg13g2_buf_1 + PLACED ( 70000 11340 ) FS ;
END COMPONENTS
END DESIGN
