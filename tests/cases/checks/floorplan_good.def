VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN precoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 45360 29160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 19440 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19710 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 20250 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 20520 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 20790 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 21060 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 21330 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 21600 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 21870 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 22140 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 22410 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 22680 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 22950 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 23220 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 23490 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 23760 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 24030 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 24300 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 24570 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 24840 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 25110 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 25380 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 25650 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 25920 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 26190 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 26460 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 26730 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 27000 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 27270 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 27540 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 27810 FS DO 800 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_channel_0 fakeram7_128x64 + FIXED ( 1080 2160 ) FN + HALO 1000 1000 1000 1000 ;
    - u_channel_1 fakeram7_128x64 + FIXED ( 27560 2160 ) N + HALO 1000 1000 1000 1000 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 44172 1080 ) N ;
    - u_ingress.beat_q SDFHx1_ASAP7_75t_L + PLACED ( 19980 12150 ) N ;
    - u_ingress.ce_q SDFHx1_ASAP7_75t_L + PLACED ( 19980 12420 ) FS ;
    - u_packer.read_q SDFHx1_ASAP7_75t_L + PLACED ( 23760 12150 ) N ;
    - u_packer.ce_q SDFHx1_ASAP7_75t_L + PLACED ( 23760 12420 ) FS ;
    - input_buffer BUFx2_ASAP7_75t_L + PLACED ( 19440 14040 ) N ;
    - output_buffer BUFx2_ASAP7_75t_L + PLACED ( 25380 14040 ) N ;
    - ready_inverter INVx1_ASAP7_75t_L + PLACED ( 21060 14310 ) FS ;
    - hold_buffer HB1xp67_ASAP7_75t_L + PLACED ( 26028 12690 ) N ;
END COMPONENTS
BLOCKAGES 2 ;
    - PLACEMENT + SOFT RECT ( 17800 2160 ) ( 19800 23760 ) ;
    - PLACEMENT + SOFT RECT ( 25560 2160 ) ( 27560 23760 ) ;
END BLOCKAGES
PINS 15 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 14580 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 14040 ) N ;
    - s_axis_tready + NET s_axis_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 13500 ) N ;
    - frame_error + NET frame_error + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 15120 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 45318 14580 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 45318 14040 ) N ;
    - m_axis_tready + NET m_axis_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 45318 13500 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1620 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2160 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2700 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3240 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3780 42 ) N ;
    - mbist_mode + NET mbist_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4320 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1071 ) ( 44280 1071 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1611 ) ( 44280 1611 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 8000 ) ( 44280 8000 )
      NEW M9 1600 + SHAPE STRIPE ( 10000 1080 ) ( 10000 28080 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1341 ) ( 44280 1341 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 18000 ) ( 44280 18000 )
      NEW M9 1600 + SHAPE STRIPE ( 30000 1080 ) ( 30000 28080 ) ;
END SPECIALNETS
NETS 13 ;
    - s_axis_tdata[0] ( PIN s_axis_tdata[0] ) ( input_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 42 14580 ) ( 19500 * ) via3 ;
    - beat_d ( input_buffer Y ) ( u_ingress.beat_q D ) + USE SIGNAL
      + ROUTED M2 ( 19600 14080 ) ( 20100 * ) ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( u_ingress.ce_q D ) + USE SIGNAL
      + ROUTED M4 ( 42 14040 ) ( 20100 * ) ;
    - channel_ce_0 ( u_ingress.ce_q QN ) ( u_channel_0 ce_in ) + USE SIGNAL
      + ROUTED M3 ( 20100 12500 ) ( * 12000 )
      NEW M4 ( 17800 12000 ) ( 20100 * ) ;
    - channel_ce_1 ( u_packer.ce_q QN ) ( u_channel_1 ce_in ) ( hold_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 23800 12500 ) ( 27560 * ) ;
    - channel_rd_0 ( u_channel_0 rd_out[0] ) ( u_ingress.beat_q SI ) + USE SIGNAL
      + ROUTED M4 ( 17800 100 ) ( 20100 * ) ;
    - channel_rd_1 ( u_channel_1 rd_out[0] ) ( u_packer.read_q D ) + USE SIGNAL
      + ROUTED M4 ( 27560 100 ) ( 23800 * ) ;
    - read_q ( u_packer.read_q QN ) ( output_buffer A ) + USE SIGNAL
      + ROUTED M2 ( 23800 12200 ) ( 25400 * ) ;
    - m_axis_tdata[0] ( PIN m_axis_tdata[0] ) ( output_buffer Y ) + USE SIGNAL
      + ROUTED M4 ( 25400 14580 ) ( 45318 * ) ;
    - m_axis_tready ( PIN m_axis_tready ) ( ready_inverter A ) + USE SIGNAL
      + ROUTED M4 ( 45318 13500 ) ( 19500 * ) ;
    - s_axis_tready ( PIN s_axis_tready ) ( ready_inverter Y ) + USE SIGNAL
      + ROUTED M4 ( 19500 13500 ) ( 42 * ) ;
    - core_clk ( PIN core_clk ) ( u_channel_0 clk ) ( u_channel_1 clk ) ( u_ingress.beat_q CLK ) ( u_ingress.ce_q CLK ) ( u_packer.read_q CLK ) ( u_packer.ce_q CLK ) + USE CLOCK
      + ROUTED M5 ( 1620 42 ) ( * 12000 )
      NEW M6 ( 1620 12000 ) ( 27560 * ) ;
    - scan_en ( PIN scan_en ) ( u_ingress.beat_q SE ) ( u_ingress.ce_q SE ) ( u_packer.read_q SE ) ( u_packer.ce_q SE ) + USE SIGNAL
      + ROUTED M5 ( 2700 42 ) ( * 12150 ) ;
END NETS
END DESIGN
