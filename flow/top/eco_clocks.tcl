source $::env(TOP_FLOW_DIR)/port_registers.tcl

# DELAY CELLS ON THE ROUTED TOP
# The clock tree stage sizes a chain from its first cell alone. On the routed top that reading went
# wrong twice in run release-2.0-attempt-3: the new nets had no wires, and the clock net's extracted
# wire to the register no longer reached the cell that took its place, so the first cell read 8.8 ps
# at u_collector/write_data[0] and the routed chain of six added about 124 ps. Here every cell is
# legalised as soon as it is placed and its nets are estimated from placement, and the chain is timed
# from the first cell's input to the clock pin. Cells are added until the chain is within half a
# step of the gap. This replaces the clock tree stage's procedure in the ECO's session only.
proc delay_clock_pin {iterm pin_name clock early name {estimate 1}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  lassign [pin_location $iterm] x y
  set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  set clock_net [$iterm getNet]
  set first ""
  set count 0
  set chain 0.0
  set step 0.0
  while {$count == 0 || ($early - $chain > $step / 2 && $count < 20)} {
    insert_buffer -buffer_cell $::delay_cell -net [[$iterm getNet] getName] \
      -load_pins [sta::find_pin $pin_name] -location $location \
      -buffer_name clkdly_${name}_$count -net_name clkdly_net_${name}_$count
    incr count
    set cell [net_driver [$iterm getNet]]
    if {$first eq ""} {
      set first $cell
    }
    legalise_cell $cell
    foreach cell_pin [$cell getITerms] {
      set net [$cell_pin getNet]
      if {$net eq "NULL" || $net eq $clock_net || [$net getSigType] in {POWER GROUND}} continue
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    set chain [expr {[clock_arrival $pin_name slow $clock] - [clock_arrival [$first getName]/A slow $clock]}]
    set step [expr {$chain / $count}]
    if {$step <= 0} {
      error "delay_clock_pin: $count delay cells at $pin_name read $chain ps"
    }
  }
  return [list $count $step]
}

proc net_driver {net} {
  foreach net_pin [$net getITerms] {
    if {[$net_pin isOutputSignal]} {
      return [$net_pin getInst]
    }
  }
  error "net_driver: [$net getName] has no driving cell"
}

# Every other placed cell is locked, so that only the new cell moves.
proc legalise_cell {cell} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ne $cell && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

balance_port_registers eco 0
