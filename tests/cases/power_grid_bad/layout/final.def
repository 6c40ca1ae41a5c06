VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_grid_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
VIAS 1 ;
    - via5_6_4000_2000_2_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 530 370  + ROWCOL 2 4  ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -20000 ) ( 2000 20000 )
        + FIXED ( 50000 20000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -20000 ) ( 2000 20000 )
        + FIXED ( 60000 20000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 10000 ) ( 100000 10000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 50000 0 ) ( 50000 40000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 10000 ) via5_6_4000_2000_2_4_840_840 ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 30000 ) ( 100000 30000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 60000 0 ) ( 60000 40000 )
      NEW Metal5 0 + SHAPE STRIPE ( 60000 30000 ) via5_6_4000_2000_2_4_840_840 ;
END SPECIALNETS
END DESIGN
