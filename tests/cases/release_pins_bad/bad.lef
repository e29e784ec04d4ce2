# base.lef with tx_data[448] one M5 track east and rx_valid[3] named rx_vld[3]
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO eider_xbar
  FOREIGN eider_xbar 0 0 ;
  CLASS BLOCK ;
  SIZE 478.656 BY 166.86 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  239.296 166.604 239.328 166.86 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  240.576 166.604 240.608 166.86 ;
    END
  END rst_n
  PIN rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.72 0 6.744 0.192 ;
    END
  END rx_data[0]
  PIN tx_data[448]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.152 0 7.176 0.192 ;
    END
  END tx_data[448]
  PIN rx_vld[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  231.552 0 231.576 0.192 ;
    END
  END rx_vld[3]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  473.728 166.828 474.272 166.86 ;
        RECT  473.728 0 474.272 0.032 ;
        RECT  473.728 0 474.272 166.86 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  474.368 166.828 474.912 166.86 ;
        RECT  474.368 0 474.912 0.032 ;
        RECT  474.368 0 474.912 166.86 ;
    END
  END VDD
END eider_xbar

END LIBRARY
