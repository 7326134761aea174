VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 150000 ) ;
COMPONENTS 13 ;
    - u_port0 dmt_port + FIXED ( 2160 2160 ) N ;
    - u_port2 dmt_port + FIXED ( 60000 2160 ) N ;
    - u_port1 dmt_port + FIXED ( 100000 2160 ) N ;
    - u_port3 dmt_port + FIXED ( 140000 5000 ) FN ;
    - u_table.g_bank\[0\].u_ram fakeram7_256x256 + FIXED ( 2160 63840 ) FN ;
    - u_table.g_bank\[1\].u_ram fakeram7_256x256 + FIXED ( 49410 63840 ) N ;
    - u_table.g_bank\[2\].u_ram fakeram7_256x256 + FIXED ( 82660 63840 ) N ;
    - u_table.g_bank\[3\].u_ram fakeram7_256x256 + FIXED ( 129910 63840 ) N ;
    - u_table.g_bank\[4\].u_ram fakeram7_256x256 + FIXED ( 163160 63840 ) FN ;
    - u_table.g_bank\[5\].u_ram fakeram7_256x256 + FIXED ( 210410 63840 ) N ;
    - u_table.g_bank\[6\].u_ram fakeram7_256x256 + FIXED ( 243660 63840 ) FN ;
    - u_table.g_bank\[7\].u_ram fakeram7_256x256 + FIXED ( 290910 63840 ) N ;
    - result_q SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 200000 149958 ) N ;
    - rx_data_0[0] + NET rx_data_0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9000 42 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 201000 42 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 399958 70000 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 399958 70192 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 150000 ) + USE POWER ;
END SPECIALNETS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( result_q CLK ) + USE SIGNAL ;
    - rx_data_0[0] ( PIN rx_data_0[0] ) ( u_port0 rx_data_0[0] ) ( result_q D ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( result_q SI ) + USE SIGNAL ;
    - res_valid ( result_q QN ) ( PIN res_valid ) ( PIN scan_out[32] ) + USE SIGNAL ;
END NETS
END DESIGN
