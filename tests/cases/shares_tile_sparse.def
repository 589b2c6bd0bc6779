VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gre_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_state.flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - u_state.flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 1350 270 ) N ;
    - u_state.flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 0 540 ) FS ;
    - _101_ BUFx2_ASAP7_75t_L + PLACED ( 2700 270 ) N ;
    - _102_ BUFx2_ASAP7_75t_L + PLACED ( 2970 270 ) N ;
    - _103_ BUFx2_ASAP7_75t_L + PLACED ( 1350 540 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 3240 270 ) N ;
    - FILLER_1_1 FILLER_ASAP7_75t_L + PLACED ( 1620 540 ) FS ;
END COMPONENTS
END DESIGN
