# Test input of make tile-selftest-abstract, written for the project: a small abstract with one pin of each of the
# lane tile's port groups
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO dpd_lane_tile
  FOREIGN dpd_lane_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 10.0 BY 8.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.000 0 1.024 0.084 ;
    END
  END clk
  PIN rst
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.192 0 1.216 0.084 ;
    END
  END rst
  PIN cmd[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.384 0 1.408 0.084 ;
    END
  END cmd[0]
  PIN basis_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.576 0 1.600 0.084 ;
    END
  END basis_in[0]
  PIN lane_index[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.768 0 1.792 0.084 ;
    END
  END lane_index[0]
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.960 0 1.984 0.084 ;
    END
  END scan_in
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.152 0 2.176 0.084 ;
    END
  END scan_en
  PIN basis_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.344 0 2.368 0.084 ;
    END
  END basis_out[0]
  PIN sum_re[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.536 0 2.560 0.084 ;
    END
  END sum_re[0]
  PIN sum_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.728 0 2.752 0.084 ;
    END
  END sum_valid
  PIN max_len[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.920 0 2.944 0.084 ;
    END
  END max_len[0]
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.112 0 3.136 0.084 ;
    END
  END scan_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  0 4 10 4.5 ;
    END
  END VDD
END dpd_lane_tile
END LIBRARY
