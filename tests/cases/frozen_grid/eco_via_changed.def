VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
VIAS 2 ;
    - VIA45_1_2_58_58
      + VIARULE M4_M5widePWR1p152 + CUTSIZE 32 32 + LAYERS M4 V4 M5 + CUTSPACING 32 32 + ENCLOSURE 0 0 0 0 + ROWCOL 1 2 ;
    - VIA89_1_2_114_114
      + VIARULE M8_M9widePWR1p152 + CUTSIZE 64 64 + LAYERS M8 V8 M9 + CUTSPACING 90 90 + ENCLOSURE 0 0 0 0 + ROWCOL 1 2 ;
END VIAS
COMPONENTS 5 ;
    - u_store_a fakeram_256x64 + FIXED ( 1000 1000 ) N ;
    - u_store_b fakeram_256x64 + FIXED ( 21000 1000 ) FN ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 10000 15000 ) N ;
    - buffer_2 BUFx4_ASAP7_75t_L + PLACED ( 12500 15000 ) FS ;
    - hold_1 BUFx2_ASAP7_75t_L + PLACED ( 14000 15000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M4 0 + SHAPE STRIPE ( 3000 4000 ) VIA45_1_2_58_58
      NEW M8 1600 + SHAPE STRIPE ( 0 2700 ) ( 40000 2700 )
      NEW M9 1600 + SHAPE STRIPE ( 2700 0 ) ( 2700 20000 )
      NEW M8 0 + SHAPE STRIPE ( 2700 2700 ) VIA89_1_2_114_114 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 6000 0 ) ( 6000 20000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 6000 ) ( 40000 6000 )
      NEW M8 0 + SHAPE STRIPE ( 6000 6000 ) VIA89_1_2_114_114 ;
END SPECIALNETS
END DESIGN
