# Abstract with a square outline, one pin on the wrong layer, VDD on M8 and no obstruction above M4
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dace_csg
  FOREIGN dace_csg 0 0 ;
  CLASS BLOCK ;
  SIZE 136.08 BY 136.08 ;
  PIN obs_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0 49.296 0.3 49.32 ;
    END
  END obs_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  0 3.0 136.08 4.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  3.0 0 4.6 136.08 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 136.08 136.08 ;
    LAYER M2 ;
     RECT  0 0 136.08 136.08 ;
    LAYER M3 ;
     RECT  0 0 136.08 136.08 ;
    LAYER M4 ;
     RECT  0 0 136.08 136.08 ;
  END
END dace_csg

END LIBRARY
