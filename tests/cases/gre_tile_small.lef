VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO gre_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60.48 BY 8.64 ;
END gre_tile

END LIBRARY
