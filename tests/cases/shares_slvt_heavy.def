VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gre_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) N ;
    - u_state.flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 108 270 ) N ;
    - _101_ INVx1_ASAP7_75t_L + PLACED ( 1458 270 ) N ;
    - _102_ INVx1_ASAP7_75t_L + PLACED ( 1620 270 ) N ;
    - _103_ INVx1_ASAP7_75t_L + PLACED ( 1782 270 ) N ;
    - _104_ INVx1_ASAP7_75t_L + PLACED ( 1944 270 ) N ;
    - _105_ INVx1_ASAP7_75t_SL + PLACED ( 0 540 ) FS ;
    - _106_ INVx1_ASAP7_75t_SL + PLACED ( 162 540 ) FS ;
    - _107_ INVx1_ASAP7_75t_SL + PLACED ( 324 540 ) FS ;
END COMPONENTS
END DESIGN
