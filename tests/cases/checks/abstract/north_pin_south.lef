# a north port drawn on the south edge, which the abstract writer must refuse
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vdec
  FOREIGN vdec 0 0 ;
  CLASS BLOCK ;
  SIZE 411.102 BY 85.59 ;
  PIN coef_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.024 0 60.048 0.084 ;
    END
  END coef_valid
  PIN fill_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.024 0 160.048 0.084 ;
    END
  END fill_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  9.36 2.151 10.96 83.439 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  12.56 2.151 14.16 83.439 ;
    END
  END VSS
  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  202.844 0 204.444 36.46 ;
    END
  END VDDPLL
  OBS
    LAYER M1 ;
     RECT  0 0 411.102 85.59 ;
  END
END vdec
END LIBRARY
