VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO va_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1399.68 BY 1213.38 ;
END va_slice

END LIBRARY
