# QUEUE MACROS
# One row along the north edge of the core, in two facing pairs: the west macro of a pair is
# mirrored (MY) so that its pins face the channel, the east one stays R0. The pairs sit flush with
# the west and east core edges, which leaves the multiplier pool the middle.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend named [list [$inst getName] $inst]
  }
}
set macros {}
foreach item [lsort -dictionary -index 0 $named] {
  lappend macros [lindex $item 1]
}
if {[llength $macros] != 4} {
  utl::error FLW 940 "macros: expected 4 queue macros, found [llength $macros]"
}

set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $micron}]
set macro_height [expr {double([$master getHeight]) / $micron}]
set channel $::env(LANE_CHANNEL)
set pair_width [expr {2 * $macro_width + $channel}]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]

# Bottom edge on a row boundary, top edge within a row of the core's top.
set site [[lindex [$block getRows] 0] getSite]
set row [expr {[$site getHeight] / double($micron)}]
set y [expr {$core_bottom + floor(($core_top - $macro_height - $core_bottom) / $row) * $row}]

set pair_left [list $core_left [expr {$core_right - $pair_width}]]
foreach pair {0 1} {
  set x [lindex $pair_left $pair]
  set west [lindex $macros [expr {2 * $pair}]]
  set east [lindex $macros [expr {2 * $pair + 1}]]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0
}

# KEEP-OUTS
# A hard placement blockage over each memory and its halo keeps global placement out as well;
# the rows stop at the same halo.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] \
    [expr {max([$box yMin] - $halo, [$core yMin])}] [expr {min([$box xMax] + $halo, [$core xMax])}] \
    [expr {min([$box yMax] + $halo, [$core yMax])}]
}
