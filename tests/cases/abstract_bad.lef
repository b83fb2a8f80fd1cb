VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hb_partition
  CLASS BLOCK ;
  FOREIGN hb_partition 0 0 ;
  SIZE 150.000 BY 100.440 ;
  PIN adv
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 70.112 100.356 70.136 100.44 ;
    END
  END adv
  PIN spare_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 80.112 100.356 80.136 100.44 ;
    END
  END spare_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.08 99.033 151.038 99.321 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.08 97.683 151.038 97.971 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 150.000 100.440 ;
    LAYER M2 ;
      RECT 0 0 150.000 100.440 ;
    LAYER M4 ;
      RECT 0 0 150.000 100.440 ;
    LAYER M5 ;
      RECT 0 0 150.000 100.440 ;
    LAYER M6 ;
      RECT 0 0 150.000 100.440 ;
    LAYER M7 ;
      RECT 0 0 150.000 100.440 ;
  END
END hb_partition

END LIBRARY
