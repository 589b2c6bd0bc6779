VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gre_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17280 17280 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 320 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_state.flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - u_state.flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 1350 270 ) N ;
    - u_state.flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 2700 270 ) N ;
    - u_state.flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 4050 270 ) N ;
    - u_state.flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 5400 270 ) N ;
    - u_state.flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 6750 270 ) N ;
    - u_state.flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 8100 270 ) N ;
END COMPONENTS
END DESIGN
