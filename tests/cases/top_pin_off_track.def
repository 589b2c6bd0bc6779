VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gre_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 69120 ) ;
COMPONENTS 4 ;
    - g_row\[0\].g_col\[0\].u_tile gre_tile + FIXED ( 8640 17280 ) N ;
    - g_row\[0\].g_col\[1\].u_tile gre_tile + FIXED ( 34560 17280 ) N ;
    - g_row\[1\].g_col\[0\].u_tile gre_tile + FIXED ( 8640 43200 ) N ;
    - g_row\[1\].g_col\[1\].u_tile gre_tile + FIXED ( 34560 43200 ) N ;
END COMPONENTS
PINS 8 ;
    - pt_in[0] + NET pt_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + PLACED ( 96 21392 ) N ;
    - pt_out[0] + NET pt_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + PLACED ( 60384 21392 ) N ;
    - pt_in[1] + NET pt_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + PLACED ( 96 25552 ) N ;
    - pt_out[1] + NET pt_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + PLACED ( 60384 25488 ) N ;
    - pt_in[2] + NET pt_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + PLACED ( 96 47312 ) N ;
    - pt_out[2] + NET pt_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + PLACED ( 60384 47312 ) N ;
    - pt_in[3] + NET pt_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + PLACED ( 96 51408 ) N ;
    - pt_out[3] + NET pt_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + PLACED ( 60384 51408 ) N ;
END PINS
END DESIGN
