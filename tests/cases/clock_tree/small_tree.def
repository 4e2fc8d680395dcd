# Clock tree of a root buffer, two leaf buffers, a clock gate and four flops, placed by hand
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 8 ;
    - root BUFx4_ASAP7_75t_L + PLACED ( 20000 1080 ) N ;
    - leaf0 BUFx2_ASAP7_75t_L + PLACED ( 10000 10260 ) N ;
    - leaf1 BUFx2_ASAP7_75t_L + PLACED ( 30000 10260 ) N ;
    - gate ICGx1_ASAP7_75t_L + PLACED ( 30000 7020 ) N ;
    - f0 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 15120 ) N ;
    - f1 DFFHQNx1_ASAP7_75t_L + PLACED ( 15000 15120 ) N ;
    - f2 DFFHQNx1_ASAP7_75t_L + PLACED ( 25000 4860 ) N ;
    - f3 DFFHQNx1_ASAP7_75t_L + PLACED ( 35000 4860 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 20000 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 10000 ) N ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 5000 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 40000 10000 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( root A ) ;
    - clk_root ( root Y ) ( leaf0 A ) ( leaf1 A ) ;
    - clk_leaf0 ( leaf0 Y ) ( f0 CLK ) ( f1 CLK ) ;
    - clk_leaf1 ( leaf1 Y ) ( gate CLK ) ;
    - clk_gated ( gate GCLK ) ( f2 CLK ) ( f3 CLK ) ;
    - en ( PIN en ) ( gate ENA ) ( gate SE ) ;
    - d ( PIN d ) ( f0 D ) ;
    - n0 ( f0 QN ) ( f1 D ) ;
    - n1 ( f1 QN ) ( f2 D ) ;
    - n2 ( f2 QN ) ( f3 D ) ;
    - q ( f3 QN ) ( PIN q ) ;
END NETS
END DESIGN
