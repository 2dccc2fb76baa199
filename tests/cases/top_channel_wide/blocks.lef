VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO lane_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 181.008 BY 61.02 ;
END lane_block
END LIBRARY
