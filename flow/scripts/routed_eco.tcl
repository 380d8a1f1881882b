# Runs as the fill step's POST hook on the routed database and writes 6_1_fill.odb in its place.
# The repairs before detailed routing time the wires from the global route, and long repeater nets
# read far slower once extracted, so the last slew, setup and hold misses are repaired here on the
# extracted wires, and only the nets that the repair touches are routed again.

# THREADS
# The timing engine searches arrivals in one thread here, because with the routing stages' 14
# threads it crashes in sta::ArrivalVisitor::enqueueRefPinInputDelays, where the port budgets' input
# delays with -reference_pin are seeded. Timing results do not depend on the thread count, and the
# detailed router keeps the session's count (ord::thread_count).
sta::set_thread_count 1

# CELLS
# The fill step, in which this hook runs, bars no cell by itself. Without this the repair takes
# HB1xp67 delay cells as repeaters on long nets.
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS AND CONSTRAINTS
# The routed database's SPEF comes from routed_extract.tcl, run before this session. It is read
# before the SDC, whose port budgets count from the register nearest the mean clock arrival: that
# register is chosen here on the extracted wires, as sign-off chooses it. The stage SDC that the
# session loaded has no port delays (the ECO target removes them), so none is replaced.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  foreach corner {slow fast} {
    puts [format "eco: %s mean arrival %.1f ps at %s" [get_name $clock] [mean_clock_arrival [get_name $clock] $corner] $corner]
  }
}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "eco: port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}

proc eco_report {label} {
  foreach corner {slow fast} {
    puts [format "eco: %s %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  puts [format "eco: %s slew violations %d, capacitance violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_report before

# REPAIR
# Cells that exist now stay where they are, unless the repair resizes them. The level's own
# legalisation wrapper, if it has one, is loaded for detailed_placement.
if {[env_var_exists_and_non_empty ECO_LEGALISE_TCL]} {
  source $::env(ECO_LEGALISE_TCL)
}
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# The fill step erases FILL_CELLS, so the fillers go back in as the masters that they had.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
if {![dict size $fillers]} {
  error "eco: the routed database has no filler cells"
}
remove_fillers
global_route -start_incremental

# The level's own clock balancing, if it has one, runs first.
if {[env_var_exists_and_non_empty ECO_CLOCK_TCL]} {
  source $::env(ECO_CLOCK_TCL)
}
# Then the level's own repair of what the resizer can't see to, if it has one.
if {[env_var_exists_and_non_empty ECO_DESIGN_TCL]} {
  source $::env(ECO_DESIGN_TCL)
}

# PIN MEETINGS
# On a routed database the first pass of the detailed router sets up every worker, and counts a pin
# of a routed net wherever the net's wire meets the pin's metal inside the worker's box. It stops
# with DRT-1231 when that box holds none of the pin's access points. The first route leaves such
# meetings where a wire runs over a pin's own metal across a worker's edge and the pin closes the
# connection. Workers are made of whole gcells, so a net keeps its wires only if every gcell that
# holds such a meeting also holds the pin's preferred access point. Otherwise it loses its wires and
# is routed again from its guides.
# The meetings are found before the repair, on the first route's wires.
# Vias up from a layer below the lowest routing layer stand on access points and are left out.
proc gcell_spans {grid value} {
  set index [lsearch -sorted -integer -bisect $grid $value]
  if {$index < 0 || $index >= [llength $grid] - 1} {
    return {}
  }
  set spans [list [lrange $grid $index [expr {$index + 1}]]]
  if {$value == [lindex $grid $index] && $index > 0} {
    lappend spans [lrange $grid [expr {$index - 1}] $index]
  }
  return $spans
}

set apart {}
if {![env_var_equals ECO_ROUTE_ALL 1]} {
  set die [$block getDieArea]
  set gcells [$block getGCellGrid]
  set grid_x [lsort -integer -unique [concat [$gcells getGridX] [$die xMax]]]
  set grid_y [lsort -integer -unique [concat [$gcells getGridY] [$die yMax]]]
  set lowest [$block getMinRoutingLayer]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # Pins that reach a gcell line
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {[lindex $grid_x [lsearch -sorted -integer -bisect $grid_x [$box xMax]]] < [$box xMin]
          && [lindex $grid_y [lsearch -sorted -integer -bisect $grid_y [$box yMax]]] < [$box yMin]} continue
      lassign [[$iterm getInst] getLocation] origin_x origin_y
      set points {}
      foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] x y
        lappend points [expr {$origin_x + $x}] [expr {$origin_y + $y}]
      }
      set shapes {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend shapes [list [$layer getName] [odb::Rect_xMin $rect] [odb::Rect_yMin $rect] \
          [odb::Rect_xMax $rect] [odb::Rect_yMax $rect]]
      }
      lappend pins [list $points $shapes]
    }
    foreach bterm [$net getBTerms] {
      set points {}
      set shapes {}
      foreach bpin [$bterm getBPins] {
        foreach point [$bpin getAccessPoints] {
          lappend points {*}[$point getPoint]
        }
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend pins [list $points $shapes]
    }
    if {![llength $pins]} continue

    # Access vias
    set decoder [odb::dbWireDecoder]
    set access {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else continue
      if {[[$via getBottomLayer] getRoutingLevel] < $lowest} {
        lappend access [$decoder getPoint]
      }
    }

    # Meetings on pin metal
    $decoder begin $wire
    set keep 1
    while {$keep && [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set layers [list [$decoder getLayer]]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else continue
      set point [$decoder getPoint]
      if {$point in $access} continue
      set names {}
      foreach layer $layers {
        if {[$layer getRoutingLevel] >= $lowest} {
          lappend names [$layer getName]
        }
      }
      lassign $point x y
      foreach pin $pins {
        lassign $pin points shapes
        set on 0
        foreach shape $shapes {
          lassign $shape layer x1 y1 x2 y2
          if {$layer in $names && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
            set on 1
            break
          }
        }
        if {!$on} continue
        foreach span_x [gcell_spans $grid_x $x] {
          foreach span_y [gcell_spans $grid_y $y] {
            set held 0
            foreach {access_x access_y} $points {
              if {[lindex $span_x 0] <= $access_x && $access_x <= [lindex $span_x 1]
                  && [lindex $span_y 0] <= $access_y && $access_y <= [lindex $span_y 1]} {
                set held 1
              }
            }
            if {!$held} {
              set keep 0
            }
          }
        }
      }
    }
    if {!$keep} {
      lappend apart $net
    }
  }
}

# CLOCK NETS TIMED ON ESTIMATES
# The nets that the clock step changed are timed from placement, and the nets found above are
# routed again, so every register below such a clock net reads a clock that moves once the lane or
# top is routed and extracted, by more than the ECO's hold margin. Hold is repaired against
# ECO_CLOCK_HOLD_MARGIN ps more of uncertainty at those registers' clock pins.
proc clock_cone {net} {
  set pins {}
  set nets [list $net]
  set known [dict create [$net getName] 1]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend pins [$inst getName]/$pin
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]} {
        lappend pins [$inst getName]/$pin
      } elseif {[string match ICG* [$master getName]] || [regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $known [$next getName]]} {
            dict set known [$next getName] 1
            lappend nets $next
          }
        }
      }
    }
  }
  return $pins
}

set estimated [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set estimated [$net getName] $net
    }
  }
}
foreach net $apart {
  if {[$net getSigType] eq "CLOCK"} {
    dict set estimated [$net getName] $net
  }
}
set uncertain {}
dict for {name net} $estimated {
  lappend uncertain {*}[clock_cone $net]
}
set uncertain [lsort -unique $uncertain]
set hold_uncertainty {}
set sdc_text [read [set channel [open $::env(ECO_SDC_FILE)]]]
close $channel
foreach {line value} [regexp -all -inline {set_clock_uncertainty -hold ([0-9.]+)} $sdc_text] {
  lappend hold_uncertainty $value
}
if {[llength [lsort -unique $hold_uncertainty]] != 1} {
  error "eco: expected one hold uncertainty in $::env(ECO_SDC_FILE), found '$hold_uncertainty'"
}
set uncertain_pins {}
foreach name $uncertain {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: no pin $name below a clock net timed on estimates"
  }
  lappend uncertain_pins $pin
}
if {[llength $uncertain_pins]} {
  set_clock_uncertainty -hold [expr {[lindex $hold_uncertainty 0] + $::env(ECO_CLOCK_HOLD_MARGIN)}] $uncertain_pins
}
puts "eco: [dict size $estimated] nets timed on estimates or routed again, [llength $uncertain_pins] clock pins below them given $::env(ECO_CLOCK_HOLD_MARGIN) ps more hold uncertainty"

# RESIZER REPAIR
# The repair can remove nets, so those found above are kept by name.
set apart [lmap net $apart {$net getName}]

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
if {[llength $uncertain_pins]} {
  unset_clock_uncertainty -hold $uncertain_pins
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE
# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      set changed 0
    }
  }
  if {!$changed} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets routed again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The detailed router takes the flow's own settings.
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# With ECO_ROUTE_ALL = 1 every signal net loses its wires and is routed again from its guides, which
# takes the lane's ECO about an hour of routing.
if {[dict size $touched]} {
  if {[env_var_equals ECO_ROUTE_ALL 1]} {
    set rerouted 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
    puts "eco: the wires of $rerouted more nets removed, to be routed from their guides"
  } else {
    set removed 0
    foreach name $apart {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    puts "eco: the wires of $removed more nets removed, which meet a pin away from its access point"
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$route_args
}
# M1 SPACING BETWEEN CELLS
# The detailed router cannot mend an M1 spacing marker between the shapes of two cells that stand
# side by side. The right one of the two moves a site right, or the left one a site left, where its
# row has room.
proc eco_room {block x0 y0 x1 y1 skip} {
  set in_row 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y0 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      set in_row 1
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach inst [$block getInsts] {
    if {$inst in $skip || ![string match CORE* [[$inst getMaster] getType]]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 0
    }
  }
  return 1
}

# The two cells that a marker's box, grown by 20 nm, touches; moved apart, they are returned.
proc eco_separate_at {block x0 y0 x1 y1} {
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set cells {}
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    set box [$inst getBBox]
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend cells [list [$box xMin] $inst]
    }
  }
  set cells [lsort -integer -index 0 $cells]
  if {[llength $cells] != 2} {
    puts "eco: M1 marker at ($x0, $y0) touches [llength $cells] cells, left alone"
    return {}
  }
  set left [lindex $cells 0 1]
  set right [lindex $cells 1 1]
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  if {[$left_box xMax] != [$right_box xMin] || [$left_box yMin] != [$right_box yMin]} {
    puts "eco: M1 marker between [$left getName] and [$right getName], which do not abut, left alone"
    return {}
  }
  set skip [list $left $right]
  if {[eco_room $block [$right_box xMax] [$right_box yMin] [expr {[$right_box xMax] + $site}] [$right_box yMax] $skip]} {
    set cell $right
    set step $site
  } elseif {[eco_room $block [expr {[$left_box xMin] - $site}] [$left_box yMin] [$left_box xMin] [$left_box yMax] $skip]} {
    set cell $left
    set step [expr {-$site}]
  } else {
    puts "eco: M1 marker between [$left getName] and [$right getName], with no room on either side, left alone"
    return {}
  }
  lassign [$cell getLocation] x y
  $cell setLocation [expr {$x + $step}] $y
  puts "eco: M1 marker between [[$left getMaster] getName] [$left getName] and [[$right getMaster] getName] [$right getName]; [$cell getName] moves a site"
  return $skip
}

proc eco_markers {category} {
  set found [$category getMarkers]
  foreach sub [$category getMarkerCategories] {
    lappend found {*}[eco_markers $sub]
  }
  return $found
}

proc eco_separate_m1_cells {block} {
  set category [$block findMarkerCategory DRC]
  if {$category eq "NULL"} {
    return {}
  }
  set reach [expr {[$block getDbUnitsPerMicron] / 50}]
  set moved {}
  foreach marker [eco_markers $category] {
    set layer [$marker getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne "M1"} continue
    set rect [$marker getBBox]
    lappend moved {*}[eco_separate_at $block [expr {[odb::Rect_xMin $rect] - $reach}] \
      [expr {[odb::Rect_yMin $rect] - $reach}] [expr {[odb::Rect_xMax $rect] + $reach}] \
      [expr {[odb::Rect_yMax $rect] + $reach}]]
  }
  return $moved
}

# The markers are the detailed router's, from this session's route or from the routed database's.
# Each round moves the cells of the markers left, then routes their nets again.
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  if {[catch {eco_separate_m1_cells $block} separated]} {
    puts "eco: the M1 markers could not be read: $separated"
    global_route -end_incremental
    break
  }
  set nets [dict create]
  foreach inst $separated {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {![dict size $nets]} break
  puts "eco: round $round moved [expr {[llength $separated] / 2}] cells apart; [dict size $nets] nets routed again"
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc_m1_$round.rpt -verbose 1 {*}$route_args
}

filler_placement [dict keys $fillers]
global_connect
check_placement
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# RESULT
# The new nets are timed from their estimates here; the final report extracts the whole top again.
# The constraints, with the port budgets' reference registers chosen above, go to ECO_SDC_OUT.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_SDC_OUT)
eco_report after
