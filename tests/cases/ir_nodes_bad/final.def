VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
VIAS 1 ;
    - via6_7_544_288_3_2_340_80 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 308 48  + ENCLOSURE 11 48 86 11  + ROWCOL 3 2  ;
END VIAS
COMPONENTS 1 ;
    - u_block block + FIXED ( 2000 2000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 0 + SHAPE STRIPE ( 5000 5000 ) via6_7_544_288_3_2_340_80
      NEW M7 544 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 0 + SHAPE STRIPE ( 15000 6000 ) via6_7_544_288_3_2_340_80
      NEW M7 544 + SHAPE STRIPE ( 15000 0 ) ( 15000 10000 ) ;
END SPECIALNETS
END DESIGN
