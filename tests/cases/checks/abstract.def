VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN precoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_1_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_reset_sync.meta DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -14004 ) ( 800 14005 )
        + LAYER M9 ( -11600 -14004 ) ( -10000 14005 )
        + FIXED ( 30000 15000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -13919 ) ( 800 13919 )
        + LAYER M9 ( -11600 -13919 ) ( -10000 13919 )
        + FIXED ( 35400 15000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1596 42 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 39958 15024 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 15120 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5004 42 ) N ;
END PINS
END DESIGN
