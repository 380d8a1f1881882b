# A cut-down lane abstract for the abstract guard's selftest: outline, one pin, one obstruction.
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
      RECT 0.000 0.000 153.360 153.216 ;
  END
END mimodet_lane
