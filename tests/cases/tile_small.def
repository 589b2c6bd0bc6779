VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gre_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17280 17280 ) ;
ROW ROW_0 asap7sc7p5t 0 270 FS DO 320 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 4320 4320 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 8640 4320 ) N ;
END COMPONENTS
PINS 6 ;
    - pt_in[0] + NET pt_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + PLACED ( 96 4112 ) N ;
    - pt_out[0] + NET pt_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + PLACED ( 17184 4112 ) N ;
    - pt_in[1] + NET pt_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + PLACED ( 96 8208 ) N ;
    - pt_out[1] + NET pt_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + PLACED ( 17184 8208 ) N ;
    - cov_in_valid + NET cov_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 4332 96 ) N ;
    - cov_out_valid + NET cov_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 4332 17184 ) N ;
END PINS
END DESIGN
