source $::env(FLOW_SCRIPTS)/m6_reserve.tcl

# M6 STRAP PAIRS
# VDD and VSS take the two free tracks of one M6 group, once every M6_STRAP_GROUPS groups, so
# most free M6 tracks stay with the lane's signals. They are drawn here rather than by pdngen,
# which builds no via from its M5 straps to an M6 strap of one track's width.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m5 [$tech findLayer M5]
set v5 [$tech findLayer V5]
set m6 [$tech findLayer M6]
set half [expr {[$m6 getWidth] / 2}]

# One cut of 24 x 32 nm, enclosed by 11 nm in x on both metals and flush in y with the M6 strap.
set cut_x [expr {round(0.012 * $micron)}]
set cut_y [expr {round(0.016 * $micron)}]
set metal_x [expr {round(0.023 * $micron)}]
set via [odb::dbVia_create $block lane_strap_v5]
odb::dbBox_create $via $m5 -$metal_x -$cut_y $metal_x $cut_y
odb::dbBox_create $via $v5 -$cut_x -$cut_y $cut_x $cut_y
odb::dbBox_create $via $m6 -$metal_x -$cut_y $metal_x $cut_y

set every $::env(M6_RESERVED_EVERY)
set phase $::env(M6_RESERVED_PHASE)
set groups $::env(M6_STRAP_GROUPS)
set tracks [[$block findTrackGrid $m6] getGridY]

proc m5_straps {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
        lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  return $found
}

# Both tracks of a pair must lie inside the core.
set pair_tracks {}
for {set group 0} {($group + 1) * $every <= [llength $tracks]} {incr group} {
  if {$group % $groups != $groups / 2} continue
  set vdd_y [lindex $tracks [expr {$group * $every + ($phase + 1) % $every}]]
  set vss_y [lindex $tracks [expr {$group * $every + ($phase + 2) % $every}]]
  if {min($vdd_y, $vss_y) - $half >= [$core yMin] && max($vdd_y, $vss_y) + $half <= [$core yMax]} {
    lappend pair_tracks $vdd_y $vss_y
  }
}
set pairs [expr {[llength $pair_tracks] / 2}]

set vias 0
foreach net_name {VDD VSS} position {0 1} {
  set net [$block findNet $net_name]
  set straps [m5_straps $net $m5]
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  foreach {vdd_y vss_y} $pair_tracks {
    set y [expr {$position ? $vss_y : $vdd_y}]
    odb::dbSBox_create $swire $m6 [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}] STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m6 [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}]
    $pin setPlacementStatus FIRM
    foreach strap $straps {
      lassign $strap x low high
      if {$low <= $y - $half && $high >= $y + $half} {
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr vias
      }
    }
  }
}
puts "post_pdn: $pairs M6 strap pairs, $vias vias to M5"
if {$pairs == 0 || $vias == 0} {
  utl::error FLW 950 "post_pdn: no M6 strap pair was drawn"
}

# M6 FOR THE TOP
# The blockages go in after the grid, because pdngen cannot repair its channels under them.
m6_reserve
