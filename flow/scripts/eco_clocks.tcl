source $::env(FLOW_SCRIPTS)/port_registers.tcl

# DELAY CELLS ON THE ROUTED DATABASE
# The clock tree stage sizes a chain from its first cell alone. On a routed database that reading is
# far off, since the new nets have no wires and the clock net's extracted wire ends at the register,
# not at the cell that takes its place. Here every cell is legalised as soon as it is placed, its
# nets are estimated from placement, and the chain is timed from the first cell's input to the clock
# pin. Cells are added until the chain is within half a step of the gap. This replaces the clock tree
# stage's procedure in the ECO's session only.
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
    incr ::resizer_edits
    incr count
    set cell [net_driver [$iterm getNet]]
    if {$first eq ""} {
      set first $cell
    }
    legalise_cell $cell
    estimate_cell_nets $cell $clock_net
    set chain [expr {[clock_arrival $pin_name slow $clock] - [clock_arrival [$first getName]/A slow $clock]}]
    set step [expr {$chain / $count}]
    if {$step <= 0} {
      error "delay_clock_pin: $count delay cells at $pin_name read $chain ps"
    }
  }

  # The last cell drives the pin over a few microns, but the limit binds at every corner that
  # sign-off reads, so the pin is read at the slow corner and a last cell that misses gets the
  # stronger drive cell in its place.
  set slew [clock_pin_slew $pin_name]
  if {$slew > $::clock_slew_limit} {
    set cell [net_driver [$iterm getNet]]
    replace_cell [$cell getName] $::drive_cell
    legalise_cell $cell
    estimate_cell_nets $cell $clock_net
    set before $slew
    set slew [clock_pin_slew $pin_name]
    puts [format "eco: clock slew %.1f ps at %s after %d delay cells, %.1f ps with %s last" \
      $before $pin_name $count $slew $::drive_cell]
    if {$slew > $::clock_slew_limit} {
      puts [format "eco: clock slew at %s still %.1f ps, over %.0f ps" $pin_name $slew $::clock_slew_limit]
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

proc estimate_cell_nets {cell clock_net} {
  foreach cell_pin [$cell getITerms] {
    set net [$cell_pin getNet]
    if {$net eq "NULL" || $net eq $clock_net || [$net getSigType] in {POWER GROUND}} continue
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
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

# The worst slew of the pin over the corners loaded, in ps; the slow corner reads the most.
proc clock_pin_slew {pin_name} {
  sta::worst_slack_cmd max
  return [get_property [sta::find_pin $pin_name] slew_max]
}

# LATE REGISTERS
# A late register climbs from the net that clocks it up through the tree's buffers, until it meets
# a net that reaches it no later than the mean, and its chain of delay cells then starts from that
# net. Its first cell stands at the pin, so the pin keeps a strong local driver while the net above
# may be long and slow. The climb stops at a clock gate or at the root, and the register then goes
# back where it was.
proc advance_clock_pin {iterm pin_name clock mean name estimate} {
  set old [$iterm getNet]
  set net $old
  set touched {}
  while {![catch {net_driver $net} driver] && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} break
    $iterm disconnect
    $iterm connect $net
    lappend touched [$net getName]
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    if {[clock_arrival $pin_name slow $clock] - $mean <= 0} {
      set offset [expr {[clock_arrival $pin_name slow $clock] - $mean}]
      lassign [delay_clock_pin $iterm $pin_name $clock [expr {-$offset}] $name $estimate] count step
      remove_idle_buffers $old
      foreach other $touched {
        set other [sta::find_net $other]
        if {$other ne "NULL" && $other ne ""} {
          est::estimate_parasitic_net $other
        }
      }
      set now [expr {[clock_arrival $pin_name slow $clock] - $mean}]
      return [list [$net getName] $count $step $now]
    }
  }
  $iterm disconnect
  $iterm connect $old
  foreach other $touched {
    est::estimate_parasitic_net [sta::find_net $other]
  }
  return ""
}

# A buffer of the tree that clocked only the moved register goes with its net, and so on up.
proc remove_idle_buffers {net} {
  while {[llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {![string match BUF* [[$driver getMaster] getName]]} return
    set above [[$driver findITerm A] getNet]
    puts "eco: [$driver getName] clocks nothing now and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$above eq "NULL"} return
    set net $above
  }
}

# CLOCK PIN SLEW
# The tree builder can hang a register on a branch net among the next level's buffers, where its
# clock pin can see three times the slew limit. Every register clock pin over the limit at the slow
# corner, which reads above the typical one that sign-off judges, gets a delay cell of its own at the
# pin, before the port registers are balanced. The net that the cell loads keeps its extracted
# wires, which end at the register's pin, so the cell's input is timed without the wire to it. The
# register's arrival before the cell, less the cell's input arrival, is kept as the pin's lag, which
# the balancing adds back.
proc repair_clock_pin_slew {} {
  set repaired 0
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set pin_name [get_full_name $pin]
    set slew [clock_pin_slew $pin_name]
    if {$slew <= $::clock_slew_limit} continue
    set clocks [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]]
    if {![llength $clocks]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set clock [lindex $clocks 0]
    set name slew_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
    set net [[$iterm getNet] getName]
    set before [clock_arrival $pin_name slow $clock]
    delay_clock_pin $iterm $pin_name $clock 0 $name 0
    set cell [net_driver [$iterm getNet]]
    set lag [expr {$before - [clock_arrival [$cell getName]/A slow $clock]}]
    if {$lag > 0} {
      dict set ::clock_wire_lag $pin_name $lag
    }
    puts [format "eco: clock pin %s read %.1f ps of slew on %s, %.1f ps behind %s, whose input is timed %.1f ps early" \
      $pin_name $slew $net [clock_pin_slew $pin_name] [[$cell getMaster] getName] [expr {max($lag, 0.0)}]]
    incr repaired
  }
  puts "eco: $repaired clock pins over $::clock_slew_limit ps of slew given a cell of their own"
}

set ::clock_slew_limit $::env(ECO_CLOCK_SLEW_LIMIT)
set ::drive_cell BUFx4_ASAP7_75t_L
repair_clock_pin_slew
balance_port_registers eco $::env(ECO_PORT_BOUND) 0 [env_var_equals ECO_ADVANCE_LATE 1]
