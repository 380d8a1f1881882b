# LANE-ROW CROSSINGS
# A net from the north band to the spine crosses the lane row, 153 um of hard block on which no cell
# can stand. The resizer buffers such a net near its middle, over a lane, and the legalisation moves
# that buffer to the nearer edge of the row, where a small buffer chosen for half the wire then
# drives all of it. Extracted, such a crossing carries 6 to 7 kOhm and about 40 fF, so even the
# strongest driver leaves over 320 ps of slew at its far end. Each crossing that misses the slew
# target gets a buffer in the plain channel between two lanes nearest to it, half way down the row,
# which drives the loads beyond the row; both halves then have about half the wire.
#
# The slew is read on the parasitics loaded, multiplied by the factor given: 1 on extracted wires,
# more on an estimate that reads these nets low.
proc buffer_lane_crossings {stage slew_target estimate_factor} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mimodet_lane"} {
      lappend lanes [$inst getBBox]
    }
  }
  if {[llength $lanes] < 2} {
    error "crossings: found [llength $lanes] lanes"
  }
  set lanes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lanes]
  set row_bottom [tcl::mathfunc::min {*}[lmap lane $lanes {$lane yMin}]]
  set row_top [tcl::mathfunc::max {*}[lmap lane $lanes {$lane yMax}]]
  # The plain channels between neighbouring lanes, by the x of their centre lines.
  set channels {}
  foreach left [lrange $lanes 0 end-1] right [lrange $lanes 1 end] {
    lappend channels [expr {([$left xMax] + [$right xMin]) / 2}]
  }
  set middle [expr {($row_bottom + $row_top) / 2}]

  set side {{y} {
    upvar row_bottom bottom row_top top
    expr {$y < $bottom ? -1 : ($y > $top ? 1 : 0)}
  }}

  # The crossings: nets with their driver on one side of the row and loads on the other.
  set crossings {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_side [apply $side $driver_y]
    if {$driver_side == 0} continue
    set far {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lassign [$iterm getAvgXY] found x y
      if {[apply $side $y] == -$driver_side} {
        set pin [sta::find_pin [$iterm getName]]
        lappend far $pin
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        set load_x $x
      }
    }
    if {[llength $far]} {
      lappend crossings [list $net $driver $driver_x $load_x $far $worst]
    }
  }
  set over [lmap crossing $crossings {
    if {[lindex $crossing 5] * $estimate_factor <= $slew_target} continue
    set crossing
  }]
  puts [format "crossings: %d nets cross the lane row, %d with over %.0f ps at a far load (%.1f ps as estimated)" \
    [llength $crossings] [llength $over] $slew_target [expr {$slew_target / $estimate_factor}]]

  # ROOM IN THE CHANNELS
  # The channels' rows are full of taps, decaps and the tree's and the resizer's own buffers. Each
  # new buffer takes the free row segment nearest the middle of the row, and the decaps on that
  # segment give way to it (the fill step fills what is left).
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] < $row_bottom || [$box yMax] > $row_top} continue
    foreach channel $channels {
      if {abs($centre - $channel) < ([$box xMax] - [$box xMin]) && [$box xMax] - [$box xMin] < 20 * $micron} {
        dict lappend segments $channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set occupants [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach channel [dict keys $segments] {
      if {[$box xMax] > $channel - 10 * $micron && [$box xMin] < $channel + 10 * $micron &&
          [$box yMin] >= $row_bottom && [$box yMax] <= $row_top} {
        dict lappend occupants [list $channel [$box yMin]] $inst
      }
    }
  }
  set used {}

  set count 0
  foreach crossing $over {
    lassign $crossing net driver driver_x load_x far worst
    set x [expr {($driver_x + $load_x) / 2}]
    set channel [lindex $channels 0]
    foreach candidate $channels {
      if {abs($candidate - $x) < abs($channel - $x)} {
        set channel $candidate
      }
    }
    set cell [expr {[$net getSigType] eq "CLOCK" ? $::env(CROSSING_CLOCK_BUFFER) : $::env(CROSSING_BUFFER)}]
    set width [[[ord::get_db] findMaster $cell] getWidth]
    set place ""
    if {![dict exists $segments $channel]} {
      error "crossings: no row segments in the channel at x [expr {double($channel) / $micron}] um"
    }
    foreach segment [lsort -command [list apply {{middle a b} {
        expr {abs([lindex $a 1] - $middle) < abs([lindex $b 1] - $middle) ? -1 : 1}}} $middle] \
        [dict get $segments $channel]] {
      lassign $segment x0 y0 x1 y1
      if {[list $channel $y0] in $used} continue
      set taken 0
      set decaps {}
      if {[dict exists $occupants [list $channel $y0]]} {
        foreach inst [dict get $occupants [list $channel $y0]] {
          set box [$inst getBBox]
          if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
          if {[string match DECAP* [[$inst getMaster] getName]]} {
            lappend decaps $inst
          } else {
            incr taken [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
          }
        }
      }
      if {$x1 - $x0 - $taken >= $width} {
        foreach inst $decaps {
          odb::dbInst_destroy $inst
        }
        lappend used [list $channel $y0]
        set place [list [expr {double($x0 + $x1 - $width) / 2 / $micron}] [expr {double($y0) / $micron}]]
        break
      }
    }
    if {$place eq ""} {
      error "crossings: no room in the channel at x [expr {double($channel) / $micron}] um"
    }
    set label [format "%s_crossing_%d" $stage $count]
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $far -location $place \
      -buffer_name $label -net_name ${label}_net
    puts [format "crossings: %s (%s) from %s, %.1f ps, %d loads behind %s at (%.2f, %.2f) um" [$net getName] \
      [$net getSigType] [$driver getName] $worst [llength $far] $cell [lindex $place 0] [lindex $place 1]]
    incr count
  }
  puts "crossings: $count buffers in the channels"
}
