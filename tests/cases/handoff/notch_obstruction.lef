VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_l
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN VDD
    PORT
      LAYER M9 ;
        RECT 10 2 12 78 ;
    END
  END VDD
  PIN VSS
    PORT
      LAYER M9 ;
        RECT 20 2 22 78 ;
    END
  END VSS
  PIN est_valid
    PORT
      LAYER M4 ;
        RECT 59.76 50 60 50.024 ;
    END
  END est_valid
  OBS
    LAYER M1 ;
      RECT 0 0 60 80 ;
      RECT 60 0 100 44.009 ;
    LAYER M2 ;
      RECT 0 0 60 80 ;
      RECT 60 0 100 44.009 ;
    LAYER M3 ;
      RECT 0 0 60 80 ;
      RECT 60 0 100 44.009 ;
    LAYER M4 ;
      RECT 0 0 60 80 ;
      RECT 60 0 100 44.009 ;
    LAYER M5 ;
      RECT 0 0 60 80 ;
      RECT 60 0 100 44.009 ;
    LAYER M6 ;
      RECT 0 0 60 80 ;
      RECT 60 0 100 44.009 ;
    LAYER M7 ;
      RECT 0 0 60 80 ;
      RECT 60 0 100 44.009 ;
    LAYER M5 ;
      RECT 59 43 100 80 ;
  END
END small_l

END LIBRARY
