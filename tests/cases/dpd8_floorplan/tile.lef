VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dpd_lane_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN dpd_lane_tile 0 0 ;
  SIZE 81.58 BY 88.02 ;
  PIN basis_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.008 0.000 1.032 0.084 ;
    END
  END basis_in[0]
  PIN basis_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.968 0.000 1.992 0.084 ;
    END
  END basis_in[1]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 2.928 0.000 2.952 0.084 ;
    END
  END clk
  PIN rst
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.888 0.000 3.912 0.084 ;
    END
  END rst
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.848 0.000 4.872 0.084 ;
    END
  END scan_en
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.808 0.000 5.832 0.084 ;
    END
  END scan_in
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.768 0.000 6.792 0.084 ;
    END
  END scan_out
  PIN sum_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.728 0.000 7.752 0.084 ;
    END
  END sum_valid
  PIN basis_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.688 0.000 8.712 0.084 ;
    END
  END basis_out[0]
  PIN basis_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.648 0.000 9.672 0.084 ;
    END
  END basis_out[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 19.728 2.010 20.272 86.010 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 24.728 2.010 25.272 86.010 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.200 81.58 88.02 ;
    LAYER M2 ;
      RECT 0.000 0.200 81.58 88.02 ;
    LAYER M3 ;
      RECT 0.000 0.200 81.58 88.02 ;
    LAYER M4 ;
      RECT 0.000 0.200 81.58 88.02 ;
    LAYER M5 ;
      RECT 0.000 0.200 81.58 88.02 ;
    LAYER M6 ;
      RECT 0.000 0.200 81.58 88.02 ;
    LAYER M7 ;
      RECT 0.000 0.200 81.58 88.02 ;
  END
END dpd_lane_tile

END LIBRARY
