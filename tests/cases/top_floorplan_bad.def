# Top outline with u_lane1 unflipped, so that its port group faces away from the die centre, and
# the first residual bit on the west edge. scripts/check_top_floorplan.tcl must refuse it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rgc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3160000 2230200 ) ;
COMPONENTS 8 ;
    - u_lane0 rgc_lane + FIXED ( 40000 1366160 ) N ;
    - u_lane1 rgc_lane + FIXED ( 1600000 1366160 ) N ;
    - u_lane2 rgc_lane + FIXED ( 40000 40000 ) FS ;
    - u_lane3 rgc_lane + FIXED ( 1600000 40000 ) S ;
    - u_tables.g_table\[0\].u_table.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 226080 903420 ) FS ;
    - u_tables.g_table\[1\].u_table.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 226080 1190700 ) N ;
    - u_tables.g_table\[2\].u_table.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2231090 903420 ) S ;
    - u_tables.g_table\[3\].u_table.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2231090 1190700 ) FN ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 20160 360 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 1100010 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - res_data[0] ( PIN res_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
