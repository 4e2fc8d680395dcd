# An inverter with nets but no place
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unplaced ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 3 ;
    - g_lane\[0\].u_lane.g_delay\[0\].u_basis_a.u_macro fakeram_256x128 + FIXED ( 2160 10000 ) R180 ;
    - g_lane\[0\].u_lane.q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 5000 ) N ;
    - _000001_ INVx1_ASAP7_75t_L ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( g_lane\[0\].u_lane.q$_DFF_P_ CLK ) ( g_lane\[0\].u_lane.g_delay\[0\].u_basis_a.u_macro clk ) + USE CLOCK ;
    - q ( g_lane\[0\].u_lane.q$_DFF_P_ QN ) ( _000001_ A ) + USE SIGNAL
      + ROUTED M2 ( 30100 5100 ) ( 30300 * )
      NEW M3 ( 30300 5100 ) ( * 5400 ) ;
    - address ( _000001_ Y ) ( g_lane\[0\].u_lane.g_delay\[0\].u_basis_a.u_macro addr_in[0] ) + USE SIGNAL
      + ROUTED M4 ( 30300 5400 ) ( 10000 * ) ;
END NETS
END DESIGN
