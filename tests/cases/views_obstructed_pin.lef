VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO trr_slice
  FOREIGN trr_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 92.016 BY 146.34 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.984 146.256 46.008 146.34 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  90.954 -0.009 91.074 146.349 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  90.762 -0.009 90.882 146.363 ;
    END
  END VSS
  OBS
    LAYER M5 ;
     RECT  1 1 91.074 145.34 ;
     RECT  45.984 146.245 46.008 146.34 ;
  END
END trr_slice

END LIBRARY
