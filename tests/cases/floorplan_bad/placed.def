VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmt_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - lane_q SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - core_q SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - meta_q SDFHx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - spare_q DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
END COMPONENTS
PINS 8 ;
    - rx_clk_0 + NET rx_clk_0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2004 42 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10020 19958 ) N ;
    - rx_data_0[0] + NET rx_data_0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4020 19958 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 11028 19958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12036 19958 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 19958 10016 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 13044 19958 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 14052 19958 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + ROUTED M6 288 + SHAPE STRIPE ( 0 5400 ) ( 20000 5400 ) + USE POWER ;
    - VSS + ROUTED M5 120 + SHAPE STRIPE ( 5400 0 ) ( 5400 20000 ) + USE GROUND ;
END SPECIALNETS
NETS 9 ;
    - rx_clk_0 ( PIN rx_clk_0 ) ( lane_q CLK ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( core_q CLK ) ( meta_q CLK ) ( spare_q CLK ) + USE SIGNAL ;
    - rx_data_0[0] ( PIN rx_data_0[0] ) ( lane_q D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( lane_q SE ) ( core_q SE ) ( meta_q SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( lane_q SI ) + USE SIGNAL ;
    - lane_n ( lane_q QN ) ( core_q D ) ( core_q SI ) + USE SIGNAL ;
    - core_n ( core_q QN ) ( meta_q D ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( meta_q SI ) + USE SIGNAL ;
    - meta_n ( meta_q QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
