VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO bsdet
  CLASS BLOCK ;
  FOREIGN bsdet 0 0 ;
  SIZE 413.1 BY 206.55 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 206.784 0 206.808 0.084 ;
    END
  END clk_core
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 9.288 2.16 9.832 204.39 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 3.888 2.16 4.432 204.39 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 413.1 206.55 ;
  END
END bsdet

END LIBRARY
