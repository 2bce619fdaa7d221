# Test input: the block's die with one TopMetal1 strap of each net, as after a
# new layout whose feed points were not generated again
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlppp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3434880 2298240 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 60920 11120 ) ( 60920 2287120 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 94820 10710 ) ( 94820 2287530 ) ;
END SPECIALNETS
END DESIGN
