VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gre_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 146880 120960 ) ;
COMPONENTS 6 ;
    - u_tile_r0_c0 gre_tile + FIXED ( 8640 103680 ) N ;
    - u_tile_r0_c1 gre_tile + FIXED ( 77760 103680 ) N ;
    - u_cov_buffer_0 fakeram_256x128 + FIXED ( 8640 4320 ) FN ;
    - u_cov_buffer_1 fakeram_256x128 + FIXED ( 55728 4320 ) N ;
    - u_eig_buffer_0 fakeram_256x128 + FIXED ( 37600 4320 ) E ;
    - u_eig_buffer_1 fakeram_256x128 + FIXED ( 121520 4320 ) N ;
END COMPONENTS
END DESIGN
