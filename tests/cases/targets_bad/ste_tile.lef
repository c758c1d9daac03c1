VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ste_tile
  FOREIGN ste_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 40 ;
END ste_tile

END LIBRARY
