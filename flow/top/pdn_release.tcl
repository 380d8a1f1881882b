# LANE KEEP-OUT RELEASE
# The M6 tracks that the lane leaves free over itself are the top's again.
foreach obstruction $::lane_keep_out {
  odb::dbObstruction_destroy $obstruction
}
puts "pdn: released [llength $::lane_keep_out] lane keep-outs"

# LANE SUPPLY PIECES
# The lane's abstract cuts each M6 supply strap into pieces. Every piece must hold at least one
# whole crossing of an M7 strap of its net, and no M7 strap may cross a cut, where pdngen would
# build two part vias.
set block [ord::get_db_block]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set pieces 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mimodet_lane"} continue
  if {[$inst getOrient] ne "R0"} {
    error "pdn: [$inst getName] is not in R0"
  }
  lassign [$inst getOrigin] origin_x origin_y
  foreach net_name {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set x0 [expr {$origin_x + [$geometry xMin]}]
        set x1 [expr {$origin_x + [$geometry xMax]}]
        set y0 [expr {$origin_y + [$geometry yMin]}]
        set y1 [expr {$origin_y + [$geometry yMax]}]
        set whole 0
        foreach strap [dict get $straps $net_name] {
          lassign $strap sx0 sy0 sx1 sy1
          if {$sy0 > $y0 || $sy1 < $y1} continue
          if {($sx0 < $x0 && $sx1 > $x0) || ($sx0 < $x1 && $sx1 > $x1)} {
            error "pdn: an M7 $net_name strap at x [expr {$sx0 / 1000.0}] crosses a cut of [$inst getName]'s supply pin at y [expr {$y0 / 1000.0}]"
          }
          if {$sx0 >= $x0 && $sx1 <= $x1} {
            incr whole
          }
        }
        if {$whole == 0} {
          error "pdn: [$inst getName]'s $net_name piece [expr {$x0 / 1000.0}] to [expr {$x1 / 1000.0}] at y [expr {$y0 / 1000.0}] has no M7 strap"
        }
        incr pieces
      }
    }
  }
}
puts "pdn: $pieces lane supply pieces, each with an M7 strap and none cut by one"
