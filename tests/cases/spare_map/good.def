# Cut from the COMPONENTS of a routed base's DEF: two complete spare groups
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN almach_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 379080 191700 ) ;
COMPONENTS 26 ;
    - spare_01_00_aoi AOI22x1_ASAP7_75t_L + FIXED ( 46818 8100 ) N ;
    - spare_01_00_buf BUFx4_ASAP7_75t_L + FIXED ( 45144 8100 ) N ;
    - spare_01_00_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 48546 8100 ) N ;
    - spare_01_00_inv0 INVx2_ASAP7_75t_L + FIXED ( 44712 8100 ) N ;
    - spare_01_00_inv1 INVx2_ASAP7_75t_L + FIXED ( 44928 8100 ) N ;
    - spare_01_00_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 45522 8100 ) N ;
    - spare_01_00_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 45846 8100 ) N ;
    - spare_01_00_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 46170 8100 ) N ;
    - spare_01_00_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 46494 8100 ) N ;
    - spare_01_00_oai OAI22x1_ASAP7_75t_L + FIXED ( 47358 8100 ) N ;
    - spare_01_00_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 49626 8100 ) N ;
    - spare_01_00_tielo TIELOx1_ASAP7_75t_L + FIXED ( 49788 8100 ) N ;
    - spare_01_00_xor XOR2x1_ASAP7_75t_L + FIXED ( 47898 8100 ) N ;
    - spare_02_00_aoi AOI22x1_ASAP7_75t_L + FIXED ( 64044 8100 ) N ;
    - spare_02_00_buf BUFx4_ASAP7_75t_L + FIXED ( 62370 8100 ) N ;
    - spare_02_00_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 65772 8100 ) N ;
    - spare_02_00_inv0 INVx2_ASAP7_75t_L + FIXED ( 61938 8100 ) N ;
    - spare_02_00_inv1 INVx2_ASAP7_75t_L + FIXED ( 62154 8100 ) N ;
    - spare_02_00_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 62748 8100 ) N ;
    - spare_02_00_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 63072 8100 ) N ;
    - spare_02_00_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 63396 8100 ) N ;
    - spare_02_00_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 63720 8100 ) N ;
    - spare_02_00_oai OAI22x1_ASAP7_75t_L + FIXED ( 64584 8100 ) N ;
    - spare_02_00_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 66852 8100 ) N ;
    - spare_02_00_tielo TIELOx1_ASAP7_75t_L + FIXED ( 67014 8100 ) N ;
    - spare_02_00_xor XOR2x1_ASAP7_75t_L + FIXED ( 65124 8100 ) N ;
END COMPONENTS
END DESIGN
