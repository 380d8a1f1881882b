# MACRO PLACEMENT
# Lanes form one row west to east under the north band, pins down towards the spine. The six
# regroup memories sit in one row at the centre of the spine, in facing pairs.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# LANES
# Lane l is the instance whose name sorts l-th, so the round robin runs west to east. Each lane
# sits on a multiple of 0.192 um in y, so that its reserved M6 tracks land on the top's, and on
# 0.432 um in x.
set lanes [instances_of mimodet_lane]
if {[llength $lanes] != 4} {
  error "macros: expected four mimodet_lane instances, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set lane_y [snap_down [expr {$core_top - $::env(NORTH_BAND_UM) - $lane_height}] 0.192]
set lane_pitch [expr {$lane_width + $::env(LANE_CHANNEL_UM)}]

set index 0
foreach lane $lanes {
  set x [snap_down [expr {$::env(SIDE_MARGIN_UM) + $index * $lane_pitch}] 0.432]
  place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0 -exact
  $lane setPlacementStatus FIRM
  puts "macros: [$lane getName] at $x $lane_y"
  incr index
}

# PLAIN CHANNELS
# No logic is placed beside or between the lanes. The blockages are soft, so that repeaters on the
# wires that cross the lane row can still be legalised there.
set row_left [expr {[$core xMin]}]
set row_bottom [expr {round($lane_y * $dbu)}]
set row_top [expr {round(($lane_y + $lane_height) * $dbu)}]
foreach lane $lanes {
  set box [$lane getBBox]
  [odb::dbBlockage_create $block $row_left $row_bottom [$box xMin] $row_top] setSoft
  set row_left [$box xMax]
}
[odb::dbBlockage_create $block $row_left $row_bottom [$core xMax] $row_top] setSoft

# NORTH BAND
# Every clk_ingress register, the FIFO read side with its multiplexer and output register, and the
# gating of s_axis_re_tready are fenced into the band above the lanes. Only the registered FIFO
# output, the Gray pointers and the reset crossings then run over the lane row. The fence spans the
# whole band: the global placer counts the fixed cells of the whole core against a fence's own area
# (GPL-0019), and a fence narrower than about 5,200 um2 makes it diverge.
set region [odb::dbRegion_create $block north_band]
odb::dbBox_create $region [$core xMin] $row_top [$core xMax] [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region north_band]
set members {}
foreach register [all_registers -clock [get_clocks clk_ingress]] {
  dict set members [sta::sta_to_db_inst $register] 1
}
foreach inst [$block getInsts] {
  if {[string match u_fifo_read* [$inst getName]]} {
    dict set members $inst 1
  }
}
foreach cell [get_fanin -to [get_ports s_axis_re_tready] -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    dict set members $inst 1
  }
}
foreach inst [dict keys $members] {
  $group addInst $inst
}
puts "macros: [dict size $members] instances fenced into the north band"

# REGROUP MEMORIES
# The two halves of one bank share the write data and the read multiplexer, so they face each
# other across a logic channel: the western one mirrored (pins east), the eastern one upright.
# A bank is found by the net on wd_in[0], which both of its halves share; where the netlist gives
# no such pairs, the names sort as half-major and instances i and i + 3 are paired.
set memories [instances_of fakeram_256x64]
if {[llength $memories] != 6} {
  error "macros: expected six fakeram_256x64 instances at the top, found [llength $memories]"
}
set by_net {}
foreach memory $memories {
  set net [[$memory findITerm {wd_in[0]}] getNet]
  if {$net ne "NULL"} {
    dict lappend by_net [$net getName] $memory
  }
}
set pairs {}
dict for {net shared} $by_net {
  if {[llength $shared] == 2} {
    lappend pairs $shared
  }
}
if {[llength $pairs] != 3} {
  set pairs {}
  foreach bank {0 1 2} {
    lappend pairs [list [lindex $memories $bank] [lindex $memories [expr {$bank + 3}]]]
  }
}
set pairs [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $pairs]

set memory_master [[lindex $memories 0] getMaster]
set memory_width [expr {double([$memory_master getWidth]) / $dbu}]
set memory_height [expr {double([$memory_master getHeight]) / $dbu}]
set pair_width [expr {2 * $memory_width + $::env(REGROUP_CHANNEL_UM)}]
set row_width [expr {3 * $pair_width + 2 * $::env(REGROUP_BACK_GAP_UM)}]
set memory_y [snap_down [expr {$::env(SOUTH_BAND_UM) + ($::env(REGROUP_BAND_UM) - $memory_height) / 2}] 0.192]
set x [snap_down [expr {($core_width - $row_width) / 2}] 0.432]

foreach pair $pairs {
  lassign $pair west east
  place_macro -macro_name [$west getName] -location [list $x $memory_y] -orientation MY -exact
  set east_x [snap_down [expr {$x + $memory_width + $::env(REGROUP_CHANNEL_UM)}] 0.432]
  place_macro -macro_name [$east getName] -location [list $east_x $memory_y] -orientation R0 -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
  puts "macros: [$west getName] MY at $x, [$east getName] R0 at $east_x, y $memory_y"
  set x [snap_down [expr {$x + $pair_width + $::env(REGROUP_BACK_GAP_UM)}] 0.432]
}
