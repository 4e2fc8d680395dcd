VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO small_tile
  FOREIGN small_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 10.0 BY 8.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.812 0 4.836 0.084 ;
    END
  END clk
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  1.017 0 1.035 0.038 ;
    END
  END data[0]
  PIN result
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  6.129 0 6.147 0.038 ;
    END
  END result
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  2.7 0.5 3.244 7.5 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 10.0 8.0 ;
  END
END small_tile
END LIBRARY
