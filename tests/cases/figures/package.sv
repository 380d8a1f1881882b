package mimodet_pkg;
  localparam int LANE_MULTIPLIERS = 8;
endpackage
