# Breaks the placed top in three known ways: the last lane moved 10 um east, the second lane
# flipped so that its pins face north, and a strap over the first lane off its free M6 tracks.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The origin is moved by what the turn shifted, so that the outline keeps its south-west corner.
proc move {name orient dx} {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set x [expr {[$box xMin] + $dx}]
  set y [$box yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  set turned [$inst getBBox]
  lassign [$inst getOrigin] origin_x origin_y
  $inst setOrigin [expr {$origin_x + $x - [$turned xMin]}] [expr {$origin_y + $y - [$turned yMin]}]
  $inst setPlacementStatus FIRM
}

# LANE MOVED EAST
move u_lane3 R0 [expr {10 * $micron}]

# LANE FLIPPED
move u_lane1 MX 0

# WIRE OFF THE FREE TRACKS
# Across the lane's first obstruction band, which no free track can hold.
set lane [$block findInst u_lane0]
set box [$lane getBBox]
set layer [[ord::get_db_tech] findLayer M6]
set band ""
foreach obstruction [[$lane getMaster] getObstructions] {
  if {[$obstruction getTechLayer] eq $layer} {
    set band $obstruction
    break
  }
}
set y [expr {[$box yMin] + ([$band yMin] + [$band yMax]) / 2}]
set half [expr {[$layer getWidth] / 2}]
set net [$block findNet scan_en]
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire $layer [$box xMin] [expr {$y - $half}] [expr {[$box xMin] + 20 * $micron}] \
  [expr {$y + $half}] NONE

write_db $::env(BAD_ODB)
