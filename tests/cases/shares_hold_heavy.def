VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gre_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) N ;
    - u_state.flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 108 270 ) N ;
    - u_state.flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 1458 270 ) N ;
    - u_state.flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 0 540 ) FS ;
    - u_state.flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 1350 540 ) FS ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 2808 270 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 2700 540 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 3078 270 ) N ;
END COMPONENTS
END DESIGN
