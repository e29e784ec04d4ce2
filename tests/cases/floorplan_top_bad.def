VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eider_xbar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 483840 166860 ) ;
ROW ROW_0 asap7sc7p5t 108 1080 N DO 8956 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_ingress0 ingress + FIXED ( 6048 6480 ) N ;
    - u_ingress1 ingress + FIXED ( 127008 6480 ) N ;
    - u_ingress2 ingress + FIXED ( 247968 6480 ) N ;
    - u_ingress3 ingress + FIXED ( 368928 6480 ) N ;
    - u_crossbar crossbar + FIXED ( 84672 116640 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 0 ) ( 16 256 ) + FIXED ( 241920 166860 ) S ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN
