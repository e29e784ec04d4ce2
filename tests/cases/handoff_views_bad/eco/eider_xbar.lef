# written by write_views.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO eider_xbar
  FOREIGN eider_xbar 0 0 ;
  CLASS BLOCK ;
  SIZE 483.84 BY 166.86 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  241.92 166.604 241.952 166.86 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  243.648 166.668 243.672 166.86 ;
    END
  END rst_n
  PIN tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  424.272 0 424.296 0.192 ;
    END
  END tx_data[0]
  PIN tx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  425.04 0 425.064 0.192 ;
    END
  END tx_data[1]
  PIN tx_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  475.584 0 475.608 0.192 ;
    END
  END tx_valid[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  480.768 1.449 481.312 98.937 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  471.552 1.449 472.096 98.937 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 483.732 166.86 ;
    LAYER M2 ;
     RECT  0 0 483.732 166.86 ;
    LAYER M3 ;
     RECT  0 0 483.732 166.86 ;
    LAYER M4 ;
     RECT  0 0 483.732 166.86 ;
    LAYER M5 ;
     RECT  0 0 483.732 166.86 ;
    LAYER M6 ;
     RECT  0 0 483.732 166.86 ;
    LAYER M7 ;
     RECT  0 0 483.732 166.86 ;
  END
END eider_xbar
END LIBRARY
