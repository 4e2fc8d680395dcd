VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO small_tile
  FOREIGN small_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 10.0 BY 8.0 ;
  PIN clk
