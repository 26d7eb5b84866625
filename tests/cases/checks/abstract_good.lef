VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO precoder
  FOREIGN precoder 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.584 0 1.608 0.084 ;
    END
  END core_clk
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.916 15.012 40 15.036 ;
    END
  END m_axis_tdata[0]
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.108 0.084 15.132 ;
    END
  END s_axis_tdata[0]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 0 5.016 0.084 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  29.2 0.996 30.8 29.005 ;
        RECT  18.4 0.996 20 29.005 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  34.6 1.081 36.2 28.919 ;
        RECT  23.8 1.081 25.4 28.919 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M8 ;
      RECT 1.000 2.000 39.000 3.600 ;
      RECT 1.000 12.800 39.000 14.400 ;
  END
END precoder

END LIBRARY
