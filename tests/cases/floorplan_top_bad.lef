VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ingress
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 108.864 BY 91.26 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 54.42 91.068 54.444 91.26 ;
    END
  END clk
END ingress

MACRO crossbar
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 314.496 BY 48.06 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 157.236 0 157.26 0.192 ;
    END
  END clk
END crossbar

END LIBRARY
