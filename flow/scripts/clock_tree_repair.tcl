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
