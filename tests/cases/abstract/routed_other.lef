# early.lef with its M4 obstruction cut to 150 um high: a routed abstract that the guard must refuse.
MACRO mimodet_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 153.360 BY 153.216 ;
  PIN clk_core
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 76.650 0.000 76.674 0.260 ;
    END
  END clk_core
  OBS
    LAYER M4 ;
      RECT 0.000 0.000 153.360 150.000 ;
  END
END mimodet_lane
