# REPEATERS OVER THE LANES
# The resizer buffers a long wire near its middle, which for a wire across the lane row lies over a
# lane. Each cell left over a lane moves straight north or south to the nearer edge of the lane row,
# clear of the row halo, where the detailed placer finds it a site close by.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo [expr {round($::env(TOP_ROW_HALO_UM) * $micron)}]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mimodet_lane"} {
    lappend lanes [$inst getBBox]
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach lane $lanes {
    if {$x > [$lane xMin] && $x < [$lane xMax] && $y > [$lane yMin] && $y < [$lane yMax]} {
      if {$y - [$lane yMin] < [$lane yMax] - $y} {
        set new_y [expr {[$lane yMin] - $halo - [$box getDY]}]
      } else {
        set new_y [expr {[$lane yMax] + $halo}]
      }
      $inst setLocation [$box xMin] $new_y
      incr moved
      break
    }
  }
}
puts "lane repeaters: moved $moved cells off the lanes"

# NORTH BAND MEMBERS
# The detailed placer keeps cells outside a fence out of it, and the resizer's buffers join no
# fence. Every cell that global placement and repair left inside the fence joins its group.
set region [$block findRegion north_band]
set group [$block findGroup north_band]
set fence [lindex [$region getBoundaries] 0]
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x >= [$fence xMin] && $x <= [$fence xMax] && $y >= [$fence yMin]} {
    $group addInst $inst
    incr joined
  }
}
puts "north band: $joined more cells join the fence"
