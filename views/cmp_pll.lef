# ==============================================================================
# cmp_pll.lef                       PLL abstract, pins on the south edge
# ==============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cmp_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN cmp_pll 0 0 ;
  SIZE 30.000 BY 25.000 ;
  SYMMETRY X Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 2.016 0.000 2.040 0.600 ;
    END
  END ref_clk
  PIN strap[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.456 0.000 3.480 0.600 ;
    END
  END strap[15]
  PIN strap[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.896 0.000 4.920 0.600 ;
    END
  END strap[14]
  PIN strap[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.336 0.000 6.360 0.600 ;
    END
  END strap[13]
  PIN strap[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.776 0.000 7.800 0.600 ;
    END
  END strap[12]
  PIN strap[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.216 0.000 9.240 0.600 ;
    END
  END strap[11]
  PIN strap[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.656 0.000 10.680 0.600 ;
    END
  END strap[10]
  PIN strap[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.096 0.000 12.120 0.600 ;
    END
  END strap[9]
  PIN strap[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.536 0.000 13.560 0.600 ;
    END
  END strap[8]
  PIN strap[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.976 0.000 15.000 0.600 ;
    END
  END strap[7]
  PIN strap[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.416 0.000 16.440 0.600 ;
    END
  END strap[6]
  PIN strap[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.856 0.000 17.880 0.600 ;
    END
  END strap[5]
  PIN strap[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.296 0.000 19.320 0.600 ;
    END
  END strap[4]
  PIN strap[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.736 0.000 20.760 0.600 ;
    END
  END strap[3]
  PIN strap[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.176 0.000 22.200 0.600 ;
    END
  END strap[2]
  PIN strap[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.616 0.000 23.640 0.600 ;
    END
  END strap[1]
  PIN strap[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.056 0.000 25.080 0.600 ;
    END
  END strap[0]
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.496 0.000 26.520 0.600 ;
    END
  END lock
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 27.936 0.000 27.960 0.600 ;
    END
  END clk_out
  PIN VDD_PLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 14.728 1.000 15.272 24.000 ;
    END
  END VDD_PLL
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 4.728 1.000 5.272 24.000 ;
        RECT 24.728 1.000 25.272 24.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 25.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 25.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 25.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 25.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 30.000 25.000 ;
    LAYER M5 ;
      RECT 0.000 0.700 30.000 25.000 ;
      RECT 0.000 0.000 1.932 0.700 ;
      RECT 2.124 0.000 3.372 0.700 ;
      RECT 3.564 0.000 4.812 0.700 ;
      RECT 5.004 0.000 6.252 0.700 ;
      RECT 6.444 0.000 7.692 0.700 ;
      RECT 7.884 0.000 9.132 0.700 ;
      RECT 9.324 0.000 10.572 0.700 ;
      RECT 10.764 0.000 12.012 0.700 ;
      RECT 12.204 0.000 13.452 0.700 ;
      RECT 13.644 0.000 14.892 0.700 ;
      RECT 15.084 0.000 16.332 0.700 ;
      RECT 16.524 0.000 17.772 0.700 ;
      RECT 17.964 0.000 19.212 0.700 ;
      RECT 19.404 0.000 20.652 0.700 ;
      RECT 20.844 0.000 22.092 0.700 ;
      RECT 22.284 0.000 23.532 0.700 ;
      RECT 23.724 0.000 24.972 0.700 ;
      RECT 25.164 0.000 26.412 0.700 ;
      RECT 26.604 0.000 27.852 0.700 ;
      RECT 28.044 0.000 30.000 0.700 ;
  END
END cmp_pll

END LIBRARY
