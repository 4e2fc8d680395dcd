# Four flops on the clock port's net with no tree, placed by hand
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 4 ;
    - f0 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 15120 ) N ;
    - f1 DFFHQNx1_ASAP7_75t_L + PLACED ( 15000 15120 ) N ;
    - f2 DFFHQNx1_ASAP7_75t_L + PLACED ( 25000 4860 ) N ;
    - f3 DFFHQNx1_ASAP7_75t_L + PLACED ( 35000 4860 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 20000 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 10000 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 40000 10000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ;
    - d ( PIN d ) ( f0 D ) ;
    - n0 ( f0 QN ) ( f1 D ) ;
    - n1 ( f1 QN ) ( f2 D ) ;
    - n2 ( f2 QN ) ( f3 D ) ;
    - q ( f3 QN ) ( PIN q ) ;
END NETS
END DESIGN
