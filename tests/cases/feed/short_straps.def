# Test input: TopMetal1 straps that end between two TopMetal2 straps of their
# net, so no feed point can be placed
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN short_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3434880 2298240 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 53120 110000 ) ( 53120 290000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 120920 110000 ) ( 120920 290000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 87020 10710 ) ( 87020 2287530 ) ;
END SPECIALNETS
END DESIGN
