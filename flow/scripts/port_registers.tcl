# Procedures that place delay cells ahead of clock pins, read by the clock-tree hook and by the ECO
# on the routed top.

proc pin_location {pin} {
  lassign [$pin getAvgXY] found x y
  return [list $x $y]
}

# The mean of the early and late arrival of a rising clock at an instance pin, in ps. The slack
# query brings the arrivals up to date after a change of the netlist.
proc clock_arrival {pin_name corner {clock clk_core}} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock_arrival: no pin $pin_name"
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    error "clock_arrival: no $clock arrival at $pin_name at $corner"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# A chain of delay cells ahead of one clock pin, one first to measure its delay, then as many as
# close the gap. Returns the count and the delay of one cell. On a routed database the new nets
# keep no parasitics until extraction, so placement estimates are made only where asked.
set ::delay_cell BUFx2_ASAP7_75t_L
# Resizer edits of this session, counted by delay_clock_pin (see balance_port_registers).
set ::resizer_edits 0
proc delay_clock_pin {iterm pin_name clock early name {estimate 1}} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [pin_location $iterm] x y
  set before [clock_arrival $pin_name slow $clock]
  set count 0
  set step 0.0
  while {$count == 0 || ($step > 0 && $early - $count * $step > $step / 2 && $count < 20)} {
    insert_buffer -buffer_cell $::delay_cell -net [[$iterm getNet] getName] \
      -load_pins [sta::find_pin $pin_name] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name clkdly_${name}_$count -net_name clkdly_net_${name}_$count
    incr ::resizer_edits
    incr count
    if {$count == 1} {
      if {$estimate} {
        estimate_parasitics -placement
      }
      set step [expr {[clock_arrival $pin_name slow $clock] - $before}]
    }
  }
  return [list $count $step]
}

# PORT REGISTERS
# Registers on port paths, the scan chains' first and last flops among them, must be clocked within
# 5% of the period of the mean of all registers. Sign-off holds scan_en and test_mode constant in
# every mode, so their fan-out holds no port register. A clock gate's enable is no port register,
# since the gate's pin is clocked ahead of its registers.
proc port_registers {} {
  set registers {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    if {[get_full_name $port] in [concat $clock_ports scan_en test_mode]} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[$pin is_top_level_port]} continue
      dict set registers [get_full_name [$pin instance]] \
        [list [sta::sta_to_db_inst [$pin instance]] [get_full_name $port]]
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[$pin is_top_level_port]} continue
      dict set registers [get_full_name [$pin instance]] \
        [list [sta::sta_to_db_inst [$pin instance]] [get_full_name $port]]
    }
  }
  return $registers
}

# Wire delay, in ps, that a clock pin's arrival leaves out, by pin name. The ECO fills it where a new
# cell's input stands on a net that keeps its extracted wires.
set ::clock_wire_lag {}

# Each port register more than bound ps early at the slow corner gets its own delay cells. A late
# one can't be helped by delay cells alone. With advance, the ECO's advance_clock_pin moves it up
# the tree and gives it delay cells from there; where it can't, the register is reported and left
# as it was.
# The early registers come first. A move estimates the parasitics of the nets that it touches
# (est::estimate_parasitic_net), and OpenROAD's estimator knows the block only once a resizer edit
# such as insert_buffer has run in the session: before that, the estimate stops the session with
# signal 11 in computeAverageCutResistance. A routed database's session reads its parasitics from
# SPEF and estimates nothing until then. Where no early register and no clock pin repair has placed
# a cell, the late registers are reported and left.
proc balance_port_registers {label bound {estimate 1} {advance 0}} {
  set means {}
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] slow]
  }
  set registers [port_registers]
  set balanced 0
  set late 0
  foreach phase {early late} {
    dict for {name entry} $registers {
      lassign $entry inst port
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
      sta::worst_slack_cmd max
      set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name/CLK] vertices] 0] rise]
      set lag 0.0
      if {[dict exists $::clock_wire_lag $name/CLK]} {
        set lag [dict get $::clock_wire_lag $name/CLK]
      }
      foreach clock [dict keys $times] {
        set offset [expr {[clock_arrival $name/CLK slow $clock] + $lag - [dict get $means $clock]}]
        set cell_name port_[regsub -all {[^A-Za-z0-9_]} $name _]
        if {$offset > $bound} {
          if {$phase ne "late"} continue
          set moved ""
          if {$advance && $::resizer_edits} {
            set moved [advance_clock_pin $clock_pin $name/CLK $clock [dict get $means $clock] $cell_name $estimate]
          }
          if {$moved eq "" && $advance && !$::resizer_edits} {
            puts [format "%s: port register %s (%s) %.1f ps late, beyond %.0f ps; not moved, since no cell was placed before it" \
              $label $name $port $offset $bound]
            incr late
          } elseif {$moved eq ""} {
            puts [format "%s: port register %s (%s) %.1f ps late, beyond %.0f ps; no delay cell can help" \
              $label $name $port $offset $bound]
            incr late
          } else {
            lassign $moved net count step now
            puts [format "%s: port register %s (%s) %.1f ps late, moved to %s, %d x %s of %.1f ps ahead of its clock pin, now %+.1f ps" \
              $label $name $port $offset $net $count $::delay_cell $step $now]
            incr balanced
          }
        } elseif {$offset < -$bound} {
          if {$phase ne "early"} continue
          lassign [delay_clock_pin $clock_pin $name/CLK $clock [expr {-$offset}] $cell_name $estimate] count step
          puts [format "%s: port register %s (%s) %.1f ps early, %d x %s of %.1f ps ahead of its clock pin" \
            $label $name $port [expr {-$offset}] $count $::delay_cell $step]
          incr balanced
        }
      }
    }
  }
  puts "$label: [dict size $registers] port registers, $balanced given delay cells, $late late beyond $bound ps"
}
