VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eider_xbar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
VIAS 1 ;
    - via6_7_544_288_3_2_340_80 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 308 48  + ENCLOSURE 11 48 86 11  + ROWCOL 3 2  ;
END VIAS
COMPONENTS 2 ;
    - cell_a INVx1_ASAP7_75t_R + PLACED ( 9000 4000 ) N ;
    - u_crossbar crossbar + FIXED ( 10000 10000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 0 + SHAPE STRIPE ( 20000 15000 ) via6_7_544_288_3_2_340_80
      NEW M6 0 + SHAPE STRIPE ( 20000 25000 ) via6_7_544_288_3_2_340_80
      NEW M7 544 + SHAPE STRIPE ( 20000 0 ) ( 20000 40000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 0 + SHAPE STRIPE ( 30000 15000 ) via6_7_544_288_3_2_340_80
      NEW M7 544 + SHAPE STRIPE ( 30000 0 ) ( 30000 40000 ) ;
END SPECIALNETS
END DESIGN
