VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gre_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 146880 138240 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 2720 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - g_row\[0\].g_col\[0\].u_tile gre_tile + FIXED ( 8640 103680 ) N ;
    - g_row\[0\].g_col\[1\].u_tile gre_tile + FIXED ( 77760 103680 ) N ;
    - g_row\[1\].g_col\[0\].u_tile gre_tile + FIXED ( 8640 120960 ) N ;
    - g_row\[1\].g_col\[1\].u_tile gre_tile + FIXED ( 77760 120960 ) N ;
    - g_cov_ram\[0\].u_cov_ram.u_ram fakeram_256x128 + FIXED ( 8640 4320 ) FN ;
    - g_cov_ram\[1\].u_cov_ram.u_ram fakeram_256x128 + FIXED ( 121520 4320 ) N ;
END COMPONENTS
BLOCKAGES 2 ;
    - PLACEMENT + SOFT RECT ( 8640 103680 ) ( 138240 138240 ) ;
    - PLACEMENT RECT ( 29160 270 ) ( 115904 93690 ) ;
END BLOCKAGES
END DESIGN
