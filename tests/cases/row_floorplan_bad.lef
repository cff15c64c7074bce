# ============================================================================
# row_floorplan_bad.lef : small tile, SRAM and site for the bad row case
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE coresite
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END coresite

MACRO xbar_tile
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN sram_ren[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 4.0 9.96 4.018 10.0 ;
    END
  END sram_ren[0]
  PIN sram_rdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 5.0 9.96 5.018 10.0 ;
    END
  END sram_rdata[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.6 9.96 6.624 10.0 ;
    END
  END clk
END xbar_tile

MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 1 BY 3 ;
  PIN rclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.0 0.024 1.024 ;
    END
  END rclk
END fakeregfile_128x64

END LIBRARY
