VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO wfc
  FOREIGN wfc 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  10 29.2 10.2 30 ;
    END
  END clk
  # d on Metal5 in place of a pin layer
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 10 0.8 10.2 ;
    END
  END d
  PIN sel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 12 0.8 12.2 ;
    END
  END sel[0]
  PIN sel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 14 0.8 14.2 ;
    END
  END sel[1]
  # q has no pin
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  5 0 10 30 ;
    END
  END VDD
  # VSS on Metal5 in place of TopMetal1
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal5 ;
        RECT  25 0 30 30 ;
    END
  END VSS
  # Metal3 to TopMetal1 are left open, and TopMetal2 is blocked
  OBS
    LAYER Metal1 ;
     RECT  0 0 40 30 ;
    LAYER Metal2 ;
     RECT  0 0 40 30 ;
    LAYER TopMetal2 ;
     RECT  0 0 40 30 ;
  END
END wfc
END LIBRARY
