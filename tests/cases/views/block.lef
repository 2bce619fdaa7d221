# ==============================================================================
# block.lef  Test abstract with faulty pins and obstructions
# ==============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mlppp
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  10 0 10.2 0.72 ;
    END
  END clk_core
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20 0 20.2 0.72 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  30 0 30.2 0.72 ;
    END
  END scan_out[0]
  PIN tm_rx_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  40 40 40.2 40.72 ;
    END
  END tm_rx_tdata[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  60 5 62.2 75 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal5 ;
        RECT  70 5 72.2 75 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 80 ;
    LAYER Metal2 ;
     RECT  0 0 100 80 ;
    LAYER Metal3 ;
     RECT  0 0 100 80 ;
    LAYER Metal4 ;
     RECT  0 0 100 80 ;
    LAYER TopMetal1 ;
     RECT  0 0 100 80 ;
  END
END mlppp

END LIBRARY
