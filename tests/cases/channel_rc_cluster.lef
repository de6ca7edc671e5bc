VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rc_cluster
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 128.034 BY 209.79 ;
END rc_cluster

END LIBRARY
