VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rc_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 121.5 BY 209.79 ;
END rc_engine

END LIBRARY
