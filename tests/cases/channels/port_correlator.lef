VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO port_correlator
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 88.344 BY 138.24 ;
END port_correlator

END LIBRARY
