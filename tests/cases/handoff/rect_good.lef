VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_rect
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
      LAYER M5 ;
        RECT 50 79.916 50.024 80 ;
    END
  END est_valid
  PIN rpt_valid
    PORT
      LAYER M5 ;
        RECT 40 0 40.024 0.084 ;
    END
  END rpt_valid
  OBS
    LAYER M1 ;
      RECT 0 0 100 80 ;
    LAYER M2 ;
      RECT 0 0 100 80 ;
    LAYER M3 ;
      RECT 0 0 100 80 ;
    LAYER M4 ;
      RECT 0 0 100 80 ;
    LAYER M5 ;
      RECT 0 0 100 80 ;
    LAYER M6 ;
      RECT 0 0 100 80 ;
    LAYER M7 ;
      RECT 0 0 100 80 ;
  END
END small_rect

END LIBRARY
