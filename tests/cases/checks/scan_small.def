VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN precoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 6 ;
    - u_lane_0.stage_a SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_lane_0.stage_b SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_lane_1.stage_a SDFHx1_ASAP7_75t_L + PLACED ( 2000 1350 ) FS ;
    - u_lane_1.stage_b SDFHx1_ASAP7_75t_L + PLACED ( 4000 1350 ) FS ;
    - chain_1_inverter INVx1_ASAP7_75t_L + PLACED ( 3000 1350 ) FS ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1500 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2500 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 42 ) N ;
    - scan_out[1] + NET chain_1_q1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3500 42 ) N ;
END PINS
NETS 10 ;
    - core_clk ( PIN core_clk ) ( u_lane_0.stage_a CLK ) ( u_lane_0.stage_b CLK ) ( u_lane_1.stage_a CLK ) ( u_lane_1.stage_b CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_lane_0.stage_a SE ) ( u_lane_0.stage_b SE ) ( u_lane_1.stage_a SE ) ( u_lane_1.stage_b SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lane_0.stage_a SI ) ( u_lane_0.stage_a D ) + USE SIGNAL ;
    - chain_0_q0 ( u_lane_0.stage_a QN ) ( u_lane_0.stage_b SI ) ( u_lane_0.stage_b D ) + USE SIGNAL ;
    - chain_0_q1 ( u_lane_0.stage_b QN ) ( scan_out_buffer_0 A ) ( u_lane_1.stage_a D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_lane_1.stage_a SI ) + USE SIGNAL ;
    - chain_1_q0 ( u_lane_1.stage_a QN ) ( chain_1_inverter A ) ( u_lane_1.stage_b D ) + USE SIGNAL ;
    - chain_1_link ( chain_1_inverter Y ) ( u_lane_1.stage_b SI ) + USE SIGNAL ;
    - chain_1_q1 ( PIN scan_out[1] ) ( u_lane_1.stage_b QN ) + USE SIGNAL ;
END NETS
END DESIGN
