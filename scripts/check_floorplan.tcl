# Holds a placed database to the floorplan and scan targets of its level. Runs in openroad with
# the level's flow settings in the environment; the database is CHECK_ODB. The last line is
# FLOORPLAN CHECK PASS or FLOORPLAN CHECK FAIL, and anything else counts as a failure.
set failures {}
proc miss {text} {
  global failures
  lappend failures $text
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "check_floorplan: setting $name is missing"
  }
  return [string trim $::env($name)]
}

read_db [setting CHECK_ODB]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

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

# FROZEN OUTLINE
# When FLOORPLAN_DIE gives a width and height in um, the die must have exactly that size.
if {[info exists ::env(FLOORPLAN_DIE)] && [string trim $::env(FLOORPLAN_DIE)] ne ""} {
  lassign [string trim $::env(FLOORPLAN_DIE)] frozen_width frozen_height
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  puts [format "die %.3f x %.3f um, frozen outline %.3f x %.3f um" $die_width $die_height $frozen_width $frozen_height]
  if {round($die_width * $micron) != round($frozen_width * $micron) ||
      round($die_height * $micron) != round($frozen_height * $micron)} {
    miss [format "die %.3f x %.3f um is not the frozen outline %.3f x %.3f um" \
      $die_width $die_height $frozen_width $frozen_height]
  }
}

# UTILISATION
# Standard cells, taps and macros over the core, after placement. Fill and decap cells are left
# out. A routed database also holds the clock tree and the hold buffers of the later stages, so
# when PLACED_ODB names the level's placed database, that one is held to the target and the
# routed figure is only reported.
proc utilization {block} {
  set micron [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set spacers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      incr spacers
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  return [list [expr {($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area $spacers]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    miss "[$inst getName] is not placed"
  }
}

set target [setting FLOORPLAN_UTILIZATION]
set tolerance [setting FLOORPLAN_UTILIZATION_TOLERANCE]
lassign [utilization $block] utilization cell_area macro_area core_area spacers
set counted "this database"
if {[info exists ::env(PLACED_ODB)] && $::env(PLACED_ODB) ne ""} {
  puts [format "utilisation of this database %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), not held to the target" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area]
  set placed_db [odb::dbDatabase_create]
  odb::read_db $placed_db $::env(PLACED_ODB)
  set placed_block [[$placed_db getChip] getBlock]
  if {[$placed_block getName] ne [$block getName]} {
    error "check_floorplan: $::env(PLACED_ODB) holds [$placed_block getName], not [$block getName]"
  }
  set placed_core [$placed_block getCoreArea]
  if {[$placed_core dx] != [$core dx] || [$placed_core dy] != [$core dy]} {
    miss "the placed database's core differs from this one"
  }
  lassign [utilization $placed_block] utilization cell_area macro_area core_area spacers
  set counted "the placed database"
}
puts [format "utilisation of %s %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.1f%%" \
  $counted [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $target}]]
puts "$spacers fill and decap cells left out"
if {abs($utilization - $target) > $tolerance} {
  miss [format "utilisation %.1f%% is more than %.1f points from %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $tolerance}] [expr {100 * $target}]]
}

# MACRO ROW
# One row along the north core edge, in x order with the orientations given.
set orients [setting FLOORPLAN_MACRO_ORIENTS]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set placed_row {}
foreach inst $macros {
  lappend placed_row [list [[$inst getBBox] xMin] $inst]
}
set placed_row [lsort -integer -index 0 $placed_row]
if {[llength $placed_row] != [llength $orients]} {
  miss "[llength $placed_row] macros, expected [llength $orients]"
}
set index 0
set previous ""
foreach item $placed_row {
  set inst [lindex $item 1]
  set box [$inst getBBox]
  set wanted [lindex $orients $index]
  if {[$inst getOrient] ne $wanted} {
    miss "macro [$inst getName] is [$inst getOrient], expected $wanted"
  }
  if {[um [expr {[$core yMax] - [$box yMax]}]] > $row_height} {
    miss "macro [$inst getName] is not at the north core edge"
  }
  if {$previous ne "" && [[$previous getBBox] yMin] != [$box yMin]} {
    miss "macro [$inst getName] is out of the row"
  }
  set previous $inst
  incr index
}

# Facing pairs: an MY macro and the R0 macro east of it leave a channel between them.
set channel [setting FLOORPLAN_CHANNEL]
for {set index 0} {$index + 1 < [llength $placed_row]} {incr index} {
  set west [lindex $placed_row $index 1]
  set east [lindex $placed_row [expr {$index + 1}] 1]
  if {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} {
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$gap < $channel - 0.5} {
      miss [format "channel between %s and %s is %.2f um, expected %.2f" [$west getName] [$east getName] $gap $channel]
    }
  }
}

# KEEP-OUTS
# No standard cell and no row within the keep-out around a macro.
set keepout [expr {round([setting FLOORPLAN_KEEPOUT] * $micron) - 1}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $keepout}]
  set y0 [expr {[$box yMin] - $keepout}]
  set x1 [expr {[$box xMax] + $keepout}]
  set y1 [expr {[$box yMax] + $keepout}]
  set intruders 0
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
    }
  }
  if {$intruders} {
    miss "$intruders cells inside the keep-out of [$macro getName]"
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      miss "row [$row getName] runs into the keep-out of [$macro getName]"
    }
  }
}

# PINS
# Every signal pin on its side, and the groups in order from west to east. Supply pins are the M6
# straps, checked below.
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] == 0 && [$box xMax] == 0} {
    miss "pin $name is not placed"
    continue
  }
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  set wanted ""
  foreach {pattern pattern_side} [setting FLOORPLAN_PIN_SIDES] {
    if {$wanted eq "" && [string match $pattern $name]} {
      set wanted $pattern_side
    }
  }
  if {$wanted eq ""} {
    miss "pin $name has no side in the targets"
  } elseif {$side ne $wanted} {
    miss "pin $name is on the $side side, expected $wanted"
  }
}
set order_left -1
set order_name ""
foreach pattern [setting FLOORPLAN_PIN_ORDER] {
  set low ""
  set high ""
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set x [[$bterm getBBox] xMin]
    if {$low eq "" || $x < $low} { set low $x }
    if {$high eq "" || $x > $high} { set high $x }
  }
  if {$low eq ""} {
    miss "no pin matches $pattern"
    continue
  }
  if {$low < $order_left} {
    miss "pins $pattern start west of $order_name"
  }
  set order_left $high
  set order_name $pattern
}

# ROUTING LAYERS
# The flow's signal layers must lie within the targets, and so must any signal wire already drawn.
set lowest [$tech findLayer [lindex [setting FLOORPLAN_SIGNAL_LAYERS] 0]]
set highest [$tech findLayer [lindex [setting FLOORPLAN_SIGNAL_LAYERS] 1]]
set flow_top [$tech findLayer [setting MAX_ROUTING_LAYER]]
if {[$flow_top getRoutingLevel] > [$highest getRoutingLevel]} {
  miss "the flow routes up to [$flow_top getName], above [$highest getName]"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach segment [wire_segments $wire] {
    set layer [lindex $segment 0]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$highest getRoutingLevel]} {
      incr high_wires
    }
  }
}
if {$high_wires} {
  miss "$high_wires signal wire shapes above [$highest getName]"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$highest getRoutingLevel]} {
        miss "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

# RESERVED M6 TRACKS
# Every reserved track is blocked over the whole width, and no supply strap stands on one.
set reserved_layer [$tech findLayer [setting FLOORPLAN_RESERVED_LAYER]]
set every [setting M6_RESERVED_EVERY]
set phase [setting M6_RESERVED_PHASE]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $reserved_layer} continue
  if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    dict set blocked [expr {([$box yMin] + [$box yMax]) / 2}] 1
  }
}
set grid [$block findTrackGrid $reserved_layer]
set tracks [$grid getGridY]
set reserved {}
set open_tracks 0
set index 0
foreach y $tracks {
  if {$index % $every == $phase} {
    dict set reserved $y 1
    if {![dict exists $blocked $y]} {
      incr open_tracks
    }
  }
  incr index
}
puts "reserved [dict size $reserved] of [llength $tracks] [$reserved_layer getName] tracks"
if {[dict size $reserved] == 0} {
  miss "no [$reserved_layer getName] track is reserved"
}
if {$open_tracks} {
  miss "$open_tracks reserved [$reserved_layer getName] tracks are not blocked"
}
set strap_tracks {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $reserved_layer || [$box isVia]} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[dict exists $reserved $y]} {
        miss "[$net getName] strap at y [um $y] is on a reserved track"
      } elseif {[lsearch -exact $tracks $y] < 0} {
        miss "[$net getName] strap at y [um $y] is off the track grid"
      }
      dict lappend strap_tracks [$net getName] $y
    }
  }
}
foreach net {VDD VSS} {
  if {![dict exists $strap_tracks $net]} {
    miss "$net has no [$reserved_layer getName] strap"
  }
}

# Once routed, no signal wire of the level may touch a reserved track, along it or across it.
set reserved_half [expr {[$reserved_layer getWidth] / 2}]
set reserved_ys [lsort -integer [dict keys $reserved]]
set reserved_wires 0
set reserved_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach segment [wire_segments $wire] {
    lassign $segment layer x0 y0 x1 y1
    if {$layer ne $reserved_layer} continue
    incr reserved_shapes
    set low [expr {$y0 - $reserved_half}]
    set high [expr {$y1 + $reserved_half}]
    set below [lsearch -sorted -integer -bisect $reserved_ys [expr {$high - 1}]]
    if {$below >= 0 && [lindex $reserved_ys $below] > $low} {
      incr reserved_wires
      if {$reserved_wires <= 5} {
        miss "[$net getName] has a [$reserved_layer getName] wire on the reserved track at y [um [lindex $reserved_ys $below]]"
      }
    }
  }
}
puts "$reserved_shapes signal wire shapes on [$reserved_layer getName], $reserved_wires on reserved tracks"
if {$reserved_wires > 5} {
  miss "[expr {$reserved_wires - 5}] more signal wires on reserved [$reserved_layer getName] tracks"
}

# SCAN CHAINS
# Traced from each scan input through buffers to the scan output, one flop at a time.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set pin [[$input getMTerm] getName]
        if {$pin in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# All SI pins and ports reachable from a net through buffers and inverters.
proc scan_loads {net} {
  set found_pins {}
  set found_ports {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found_ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found_pins $iterm
      } elseif {[is_buffer $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $found_pins $found_ports]
}

set max_chain [setting FLOORPLAN_MAX_CHAIN]
set in_base [setting SCAN_IN_PORTS]
set out_base [setting SCAN_OUT_PORTS]
set chained {}
foreach domain [setting SCAN_DOMAINS] {
  lassign $domain clock first count
  for {set port $first} {$port < $first + $count} {incr port} {
    set bterm [$block findBTerm "$in_base\[$port\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      miss "chain $port has no scan input"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set ended ""
    while {$length <= [llength $cells]} {
      lassign [scan_loads $net] pins ports
      if {[llength $pins] == 0} {
        set ended $ports
        break
      }
      if {[llength $pins] > 1} {
        miss "chain $port forks after $length flops"
        break
      }
      set flop [[lindex $pins 0] getInst]
      if {[dict exists $chained [$flop getName]]} {
        miss "flop [$flop getName] is in two chains"
        break
      }
      dict set chained [$flop getName] $port
      set root [clock_root [$flop findITerm CLK]]
      if {$root ne $clock} {
        miss "chain $port of $clock holds [$flop getName] clocked from '$root'"
      }
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        miss "chain $port stops at [$flop getName]"
        break
      }
    }
    if {[lsearch -exact $ended "$out_base\[$port\]"] < 0} {
      miss "chain $port ends at '[join $ended]', not at $out_base\[$port\]"
    }
    if {$length > $max_chain} {
      miss "chain $port holds $length flops, over $max_chain"
    }
    puts "chain $port $clock $length flops"
  }
}

# Every flop is in a chain unless a setting exempts it.
set unchained 0
foreach inst $cells {
  set master [$inst getMaster]
  set clocked 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      set clocked 1
    }
  }
  if {!$clocked || [dict exists $chained [$inst getName]]} continue
  set exempt 0
  foreach pattern [expr {[info exists ::env(SCAN_EXEMPT)] ? $::env(SCAN_EXEMPT) : ""}] {
    if {[string match $pattern [$inst getName]]} { set exempt 1 }
  }
  if {!$exempt} {
    incr unchained
    if {$unchained <= 5} {
      miss "flop [$inst getName] ([$master getName]) is in no chain"
    }
  }
}
if {$unchained > 5} {
  miss "[expr {$unchained - 5}] more flops are in no chain"
}

foreach failure $failures {
  puts "FLOORPLAN CHECK: $failure"
}
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL"
} else {
  puts "FLOORPLAN CHECK PASS"
}
