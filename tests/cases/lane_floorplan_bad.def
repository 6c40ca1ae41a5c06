# Lane outline with its SRAMs and two ports only: the far row's west SRAM is flipped so that its
# pins face north, and res_valid sits on the west edge. scripts/check_floorplan.tcl must refuse it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rgc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1520000 824040 ) ;
COMPONENTS 4 ;
    - u_tap0.u_even.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 4800 442260 ) N ;
    - u_tap0.u_odd.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 812160 442260 ) N ;
    - u_tap1.u_even.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 4800 680400 ) FS ;
    - u_tap1.u_odd.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 812160 680400 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1400160 360 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 400020 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) + USE SIGNAL ;
END NETS
END DESIGN
