# DEF with 60% SLVT cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN too_many_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - u_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_or OR2x2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_ram fakeram_256x64 + FIXED ( 0 5000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 9000 1080 ) N ;
END COMPONENTS
END DESIGN
