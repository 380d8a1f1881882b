# MACRO CLOCK PINS
# Each macro clock pin joins the leaf net, under its old net, whose driver stands nearest to it.
# The search follows the tree's buffers down from the old net and stops at clock gates.
proc clock_tree_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create [$root getName] 1]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set feeds_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend queue $next
          }
        }
      } else {
        set feeds_register 1
      }
    }
    if {$feeds_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach item $::clock_tree_macro_pins {
  lassign $item iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best $root
  set best_distance -1
  foreach net [clock_tree_leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  puts "clock tree: [[$iterm getInst] getName] joins [$best getName]"
}

# LONG LEAF WIRES
# The tree builder places a leaf buffer by its cluster of sinks, and a cluster may span two groups
# of registers that stand apart. In the release 2.0 lane the queue's even-beat registers stand
# beside their clock gate and, 24 um away, beside memory bank 1's write-data pins; every leaf buffer
# of that gate stood by the gate, and two registers of the far group read 66.3 ps of clock slew at
# TT in sign-off (limit 60 ps). So every sink of a clock net that stands farther than
# CLOCK_LEAF_REACH um from its driver (pin to pin, x plus y) moves, with the other far sinks within
# that reach of it, onto a buffer of the tree's own kind that stands among them. A sink that is a
# buffer of the tree is left where it is: each such net carries the inputs of a few buffers only.
proc clock_tree_split_far_sinks {reach_um buffer} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $micron}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $reach} {
        lappend far [list $iterm $x $y $distance]
      }
    }
    # The farthest sink left seeds each group.
    set far [lsort -integer -decreasing -index 3 $far]
    while {[llength $far]} {
      lassign [lindex $far 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set x [expr {double($sum_x) / [llength $group] / $micron}]
      set y [expr {double($sum_y) / [llength $group] / $micron}]
      set label [format "clock_leaf_split_%d" $count]
      set pins [lmap sink $group {sta::find_pin [[lindex $sink 0] getName]}]
      # insert_buffer appends a number to the names that it is given, and for a single load pin it
      # puts the buffer in that pin's hierarchy, so the buffer is found as the driver of a sink's new net.
      insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $pins \
        -location [list $x $y] -buffer_name $label -net_name ${label}_net
      set inst "NULL"
      foreach iterm [[[lindex $group 0 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $buffer} {
        error "clock tree: the buffer for $label was not made"
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          [$output getNet] setSigType CLOCK
        }
      }
      puts [format "clock tree: %s drives %d sinks of %s, the farthest %.1f um from its driver, from (%.2f, %.2f) um" \
        [$inst getName] [llength $group] [$net getName] [expr {double([lindex $group 0 3]) / $micron}] $x $y]
      incr count
    }
  }
  puts "clock tree: $count buffers for sinks beyond $reach_um um of their driver"
}
# The memory pins joined their nets by odb, behind the resizer's back: the parasitics are estimated
# again before it inserts buffers (else EST-0104).
estimate_parasitics -placement
clock_tree_split_far_sinks $::env(CLOCK_LEAF_REACH) [lindex $::env(CTS_BUF_LIST) 0]

# CLOCK WIRE SPACING ON THE RESERVED LAYER
# The tree builder gives the clock nets a rule of double spacing. Every free M6 track lies beside a
# track kept for the top, so a clock wire on M6 cannot keep double spacing there and stays in
# spacing violation. The rule keeps the layer's own spacing on the reserved layer and its double
# spacing below it.
set reserved_layer [[ord::get_db_tech] findLayer $::env(FLOORPLAN_RESERVED_LAYER)]
foreach rule [[ord::get_db_block] getNonDefaultRules] {
  set layer_rule [$rule getLayerRule $reserved_layer]
  if {$layer_rule ne "NULL"} {
    $layer_rule setSpacing [$reserved_layer getSpacing]
    puts "clock tree: rule [$rule getName] spaces its wires on $::env(FLOORPLAN_RESERVED_LAYER) by [$reserved_layer getSpacing] database units"
  }
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock [all_clocks] {
  foreach corner {slow fast} {
    puts [format "clock tree: %s mean arrival %.1f ps at %s" [get_name $clock] \
      [mean_clock_arrival [get_name $clock] $corner] $corner]
  }
}
report_clock_skew

# TIMING REPAIR
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "clock tree: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
