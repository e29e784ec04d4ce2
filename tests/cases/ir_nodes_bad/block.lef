VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 16 BY 6 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 2.856 16 3.144 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0 3.856 16 4.144 ;
    END
  END VSS
END block
END LIBRARY
