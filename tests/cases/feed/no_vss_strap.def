# Test input: the VSS straps were left off TopMetal1, so VSS has nothing for
# the chip's TopMetal2 grid to land on
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN no_vss_strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3434880 2298240 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 53120 11120 ) ( 53120 2287120 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 120920 11120 ) ( 120920 2287120 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal5 1000 + SHAPE STRIPE ( 10080 93870 ) ( 3424800 93870 )
      NEW Metal5 1000 + SHAPE STRIPE ( 10080 169470 ) ( 3424800 169470 ) ;
END SPECIALNETS
END DESIGN
