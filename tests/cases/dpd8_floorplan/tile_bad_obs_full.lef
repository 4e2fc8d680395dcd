# Written by generate.tcl in this folder (tclsh generate.tcl), case tile_bad_obs_full
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dpd_lane_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN dpd_lane_tile 0 0 ;
  SIZE 74.644 BY 86.67 ;
  PIN basis_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.004 0.000 20.028 0.084 ;
    END
  END basis_in[0]
  PIN basis_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.964 0.000 20.988 0.084 ;
    END
  END basis_in[1]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 21.924 0.000 21.948 0.084 ;
    END
  END clk
  PIN rst
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.884 0.000 22.908 0.084 ;
    END
  END rst
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.844 0.000 23.868 0.084 ;
    END
  END scan_en
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.804 0.000 24.828 0.084 ;
    END
  END scan_in
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.764 0.000 25.788 0.084 ;
    END
  END scan_out
  PIN sum_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.724 0.000 26.748 0.084 ;
    END
  END sum_valid
  PIN basis_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.684 0.000 27.708 0.084 ;
    END
  END basis_out[0]
  PIN basis_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.644 0.000 28.668 0.084 ;
    END
  END basis_out[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 29.728 0.270 30.272 86.400 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 35.128 0.270 35.672 86.400 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 74.644 86.67 ;
    LAYER M2 ;
      RECT 0 0 74.644 86.67 ;
    LAYER M3 ;
      RECT 0 0 74.644 86.67 ;
    LAYER M4 ;
      RECT 0 0 74.644 86.67 ;
    LAYER M5 ;
      RECT 0 0 74.644 86.67 ;
    LAYER M6 ;
      RECT 0 0 74.644 86.67 ;
    LAYER M7 ;
      RECT 29.456 0.270 30.544 86.400 ;
      RECT 34.856 0.270 35.944 86.400 ;
  END
END dpd_lane_tile

END LIBRARY
