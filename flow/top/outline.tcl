# DIE FROM THE LANE ROW
# The die is four lanes wide and one lane tall plus the bands above and below it, so its size
# follows the lane's abstract. Widths snap to 0.432 um (site and M5 pitch), heights to 8.64 um
# (row height and the three-track M6 period of 0.192 um).
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

set lane [[ord::get_db] findMaster mimodet_lane]
if {$lane eq "NULL"} {
  error "outline: no mimodet_lane master; the lane's abstract must be read before the floorplan"
}
set memory [[ord::get_db] findMaster fakeram_256x64]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]
set memory_height [expr {double([$memory getHeight]) / $dbu}]

set lanes 4
set die_width [snap_up [expr {2 * $::env(SIDE_MARGIN_UM) + $lanes * $lane_width \
  + ($lanes - 1) * $::env(LANE_CHANNEL_UM)}] 0.432]
set regroup_band [expr {max($::env(REGROUP_BAND_UM), $memory_height + 2 * $::env(MACRO_ROWS_HALO_Y))}]
set die_height [snap_up [expr {$::env(SOUTH_BAND_UM) + $regroup_band + $::env(LANE_FEED_BAND_UM) \
  + $lane_height + $::env(NORTH_BAND_UM)}] 8.64]

set ::env(DIE_AREA) "0 0 $die_width $die_height"
# The core stands 1.08 um (four rows) inside the die, so that the outer rails keep their vias.
set margin 1.08
set ::env(CORE_AREA) "$margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]"
puts "outline: lane [format %.3f $lane_width] x [format %.3f $lane_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"
