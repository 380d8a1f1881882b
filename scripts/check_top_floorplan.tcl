# Holds the top's database to the floorplan targets of the lane row. Runs in openroad with CHECK_ODB
# set; LANE_MASTER, LANE_COUNT, LANE_MAX_CHANNEL_UM and RESERVED_LAYER may change the targets. The
# last line is TOP FLOORPLAN CHECK PASS or TOP FLOORPLAN CHECK FAIL.
set failures {}
proc miss {text} {
  global failures
  lappend failures $text
}

proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# Segments of a routed wire as {layer xMin yMin xMax yMax}; vias are left out.
proc wire_segments {wire} {
  set segments {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {![$shape isVia]} {
        lappend segments [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $segments
}

# LANE ROW
# The lanes stand in one row, west to east, with plain channels of at most the target between them.
set lane_master [setting LANE_MASTER mimodet_lane]
set lanes {}
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $lane_master} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set lanes [lmap item [lsort -integer -index 0 $lanes] {lindex $item 1}]
set wanted [setting LANE_COUNT 4]
if {[llength $lanes] != $wanted} {
  miss "[llength $lanes] instances of $lane_master, expected $wanted"
}
set max_channel [setting LANE_MAX_CHANNEL_UM 12.0]
set previous ""
foreach lane $lanes {
  set box [$lane getBBox]
  if {![$lane isPlaced]} {
    miss "[$lane getName] is not placed"
  }
  if {$previous ne ""} {
    set west [$previous getBBox]
    set channel [um [expr {[$box xMin] - [$west xMax]}]]
    puts [format "channel %s to %s: %.3f um" [$previous getName] [$lane getName] $channel]
    if {$channel < 0} {
      miss [format "%s overlaps %s by %.3f um" [$lane getName] [$previous getName] [expr {-$channel}]]
    } elseif {$channel > $max_channel} {
      miss [format "channel between %s and %s is %.3f um, over %.1f um" [$previous getName] [$lane getName] \
        $channel $max_channel]
    }
    if {[$west yMin] != [$box yMin]} {
      miss "[$lane getName] is out of the row of [$previous getName]"
    }
  }
  set previous $lane
}

# PINS FACING THE SPINE
# Every signal pin of a lane lies on its south edge, and the spine with the regroup memories lies
# south of the lane row.
foreach lane $lanes {
  set box [$lane getBBox]
  set pins 0
  set astray 0
  foreach iterm [$lane getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr pins
    if {[[$iterm getBBox] yMin] != [$box yMin]} {
      incr astray
      if {$astray <= 3} {
        miss "pin [$iterm getName] of [$lane getName] is not on its south edge"
      }
    }
  }
  puts "[$lane getName]: [$lane getOrient] at [um [$box xMin]] [um [$box yMin]], $pins signal pins, $astray off the south edge"
  if {$pins == 0} {
    miss "[$lane getName] has no signal pin"
  }
  if {$astray > 3} {
    miss "[expr {$astray - 3}] more pins of [$lane getName] off its south edge"
  }
}
if {[llength $lanes]} {
  set row_bottom [[[lindex $lanes 0] getBBox] yMin]
  if {![llength $memories]} {
    miss "no memory macro at the top"
  }
  foreach memory $memories {
    if {[[$memory getBBox] yMax] > $row_bottom} {
      miss "memory [$memory getName] is not south of the lane row"
    }
  }
}

# M6 RESERVATION
# The top's tracks over a lane are the gaps that the lane's abstract leaves in its M6 obstruction.
# Each gap must be centred on a top track, and every top wire on that layer over a lane must run in
# a gap.
set layer [$tech findLayer [setting RESERVED_LAYER M6]]
set tracks [[$block findTrackGrid $layer] getGridY]
set half [expr {[$layer getWidth] / 2}]
set top_wires 0
set astray_wires 0
set shapes {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach segment [wire_segments $wire] {
      if {[lindex $segment 0] eq $layer} {
        lappend shapes [list [$net getName] {*}[lrange $segment 1 end]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
        lappend shapes [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
foreach lane $lanes {
  set box [$lane getBBox]
  set master [$lane getMaster]
  set height [$master getHeight]
  set flipped [expr {[$lane getOrient] in {MX R180}}]
  if {[$lane getOrient] ni {R0 MY MX R180}} {
    miss "[$lane getName] is turned [$lane getOrient], so its rows and tracks do not run with the top's"
    continue
  }
  set bands {}
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] ne $layer} continue
    if {$flipped} {
      lappend bands [list [expr {[$box yMin] + $height - [$obstruction yMax]}] \
                          [expr {[$box yMin] + $height - [$obstruction yMin]}]]
    } else {
      lappend bands [list [expr {[$box yMin] + [$obstruction yMin]}] [expr {[$box yMin] + [$obstruction yMax]}]]
    }
  }
  set bands [lsort -integer -index 0 $bands]
  if {[llength $bands] < 2} {
    miss "[$lane getName]: its abstract has [llength $bands] [$layer getName] obstruction bands, so no track is left to the top"
    continue
  }
  set gaps {}
  for {set index 0} {$index + 1 < [llength $bands]} {incr index} {
    set low [lindex $bands $index 1]
    set high [lindex $bands [expr {$index + 1}] 0]
    if {$high > $low} {
      lappend gaps [list $low $high]
    }
  }
  set off_track 0
  foreach gap $gaps {
    set centre [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
    if {[lsearch -exact -integer $tracks $centre] < 0} {
      incr off_track
    }
  }
  puts "[$lane getName]: [llength $gaps] free [$layer getName] tracks, $off_track off the top's track grid"
  if {$off_track} {
    miss "[$lane getName]: $off_track free [$layer getName] tracks are off the top's grid"
  }

  foreach shape $shapes {
    lassign $shape name x0 y0 x1 y1
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
    incr top_wires
    set inside 0
    foreach gap $gaps {
      if {$y0 >= [lindex $gap 0] && $y1 <= [lindex $gap 1]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      incr astray_wires
      if {$astray_wires <= 5} {
        miss "$name has a [$layer getName] wire over [$lane getName] off its free tracks"
      }
    }
  }
}
puts "$top_wires top [$layer getName] wire shapes over the lanes, $astray_wires off the free tracks"
if {$astray_wires > 5} {
  miss "[expr {$astray_wires - 5}] more [$layer getName] wires over the lanes off their free tracks"
}

foreach failure $failures {
  puts "TOP FLOORPLAN CHECK: $failure"
}
if {[llength $failures]} {
  puts "TOP FLOORPLAN CHECK FAIL"
} else {
  puts "TOP FLOORPLAN CHECK PASS"
}
