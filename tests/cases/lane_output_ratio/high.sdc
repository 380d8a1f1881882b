set lane_views [get_lib_cells -quiet */mimodet_lane]
if {[llength $lane_views]} {
  set_timing_derate -early -cell_delay 0.90 $lane_views
}
