VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ec_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 950000 ) ;
COMPONENTS 5 ;
    - u_table_echo.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 691200 725230 ) FS ;
    - u_table_next_high.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 480 725230 ) N ;
    - u_table_next_low.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 480 3780 ) N ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 800000 400000 ) N ;
    - u_scan sg13g2_sdfrbpq_1 + PLACED ( 900000 400000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -140 0 ) ( 140 500 ) + PLACED ( 1000000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -140 0 ) ( 140 500 ) + PLACED ( 300000 950000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -140 0 ) ( 140 500 ) + PLACED ( 1100000 0 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_scan Q ) + USE SIGNAL ;
END NETS
END DESIGN
