VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sqs
  CLASS BLOCK ;
  SIZE 196.0 BY 122.0 ;
END sqs

END LIBRARY
