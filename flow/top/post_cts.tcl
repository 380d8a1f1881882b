source $::env(TOP_FLOW_DIR)/legalise.tcl
source $::env(TOP_FLOW_DIR)/clock_report.tcl
source $::env(FLOW_SCRIPTS)/port_registers.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CLOCK TREE NETS
# Every net of a tree below its root, through the builder's buffers only, so that the search stops
# at clock gates and their clones. A leaf net drives at least one cell that is not a tree buffer.
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} continue
    set leaf 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set output [$inst getFirstOutput]
      if {[$inst getSourceType] eq "TIMING" && [string match BUF* [[$inst getMaster] getName]] \
            && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      } else {
        set leaf 1
      }
    }
    dict set found [$net getName] [list $net $leaf]
  }
  return $found
}

# A new clock buffer beside a macro clock pin, fed from the net given.
proc macro_clock_buffer {pin master feed name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  $buffer setSourceType TIMING
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [pin_location $pin] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# CLOCKS PROPAGATED
# The mean arrival comes from the same procedures that the SDC's port budgets use. The SDC itself is
# read once the lanes are on the tree, since a port delay with a reference pin can't be replaced.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# GATED BRANCHES
# The builder balances the branches behind clock gates coarsely, and a branch that reaches its
# registers early costs a hold buffer on nearly every path out of it. Each gate
# whose registers are early by more than 20 ps at the slow corner gets a chain of BUFx2 ahead of its
# clock pin: one buffer first, to measure its delay, then as many as close the gap.
proc gate_sinks {gate} {
  set sinks {}
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    return {}
  }
  dict for {net_name entry} [tree_nets $output] {
    lassign $entry net leaf
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[$inst getSourceType] eq "TIMING" && [string match BUF* [[$inst getMaster] getName]]} continue
      lappend sinks "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
  return $sinks
}

proc mean_arrival {pins corner clock} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner $clock]}]
  }
  return [expr {$sum / [llength $pins]}]
}

foreach clock {clk_core clk_ingress} {
  set registers [mean_clock_arrival $clock slow]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} continue
    set sinks [gate_sinks $gate]
    if {![llength $sinks]} continue
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin [$gate getName]/CLK] vertices] 0] rise]
    if {![dict exists $times $clock]} continue
    set early [expr {$registers - [mean_arrival $sinks slow $clock]}]
    if {$early < 20} continue
    set gate_name [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]
    lassign [delay_clock_pin $clock_pin [$gate getName]/CLK $clock $early $gate_name] count step
    puts [format "post_cts: %s (%s) registers %.1f ps early, %d x %s of %.1f ps ahead of its clock pin" \
      [$gate getName] $clock $early $count $::delay_cell $step]
  }
}

balance_port_registers post_cts 25
detailed_placement
estimate_parasitics -placement

# MEMORY CLOCKS ON THE REGISTER TREE
# Each memory gets a buffer of the leaf buffers' own size beside its clock pin, fed from the same net
# as the leaf buffer nearest to it, so that it is clocked with the registers around it.
set lanes {}
foreach entry $::top_macro_clocks {
  lassign $entry name master pin_name root_name
  set pin [[$block findInst $name] findITerm $pin_name]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "post_cts: clock net $root_name of $name is gone"
  }
  if {$master eq "mimodet_lane"} {
    lappend lanes [list $pin $root]
    continue
  }
  lassign [pin_location $pin] x y
  set best ""
  set best_distance 0
  dict for {net_name item} [tree_nets $root] {
    lassign $item net leaf
    if {!$leaf || [$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "post_cts: no leaf buffer under $root_name for $name"
  }
  set feed [[$best findITerm A] getNet]
  macro_clock_buffer $pin [$best getMaster] $feed memory_[regsub -all {[^A-Za-z0-9_]} $name _]
  puts [format "post_cts: %s clocked beside leaf buffer %s (%.1f um away) from %s" $name [$best getName] \
    [expr {double($best_distance) / $micron}] [$feed getName]]
}

# LANE CLOCKS
# A lane's registers are clocked its insertion delay (the view's max_clock_tree_path, mean of rise
# and fall) after its clock pin. Each lane gets a BUFx12 beside its pin, first fed from the root to
# measure the buffer and its repeated wire, then moved to the tree net whose arrival makes the pin
# arrival closest to the registers' mean less the insertion delay, at the slow corner. Where even the
# root is too late, the lane stays on the root and the report shows by how much its registers trail.
set lane_view [open $::env(LANE_SLOW_LIB)]
set text [read $lane_view]
close $lane_view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\);} $text -> rise fall]} {
  error "post_cts: no max_clock_tree_path in $::env(LANE_SLOW_LIB)"
}
set insertion [expr {($rise + $fall) / 2}]

set lane_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach item $lanes {
  lassign $item pin root
  set name [[$pin getInst] getName]
  macro_clock_buffer $pin $lane_buffer $root lane_$name
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
set registers [mean_clock_arrival clk_core slow]
set target [expr {$registers - $insertion}]
puts [format "post_cts: registers' mean clk_core arrival %.1f ps, lane insertion delay %.1f ps, lane pin target %.1f ps" \
  $registers $insertion $target]

foreach item $lanes {
  lassign $item pin root
  set name [[$pin getInst] getName]
  set buffer [$block findInst clkbuf_lane_$name]
  set own [clock_arrival $name/clk_core slow]
  set wanted [expr {$target - $own}]
  set best $root
  set best_error [expr {abs($wanted)}]
  dict for {net_name entry} [tree_nets $root] {
    lassign $entry net leaf
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match clkbuf_lane_* [[$driver getInst] getName]] \
          || [string match clkbuf_memory_* [[$driver getInst] getName]]} continue
    set arrival [clock_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] slow]
    set error [expr {abs($arrival - $wanted)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne $root} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
  }
  puts "post_cts: $name clock buffer fed from [$best getName]"
}
estimate_parasitics -placement
repair_clock_nets
global_connect
detailed_placement
estimate_parasitics -placement
foreach item $lanes {
  lassign $item pin root
  set name [[$pin getInst] getName]
  foreach corner $::env(CORNERS) {
    puts [format "post_cts: %s clock pin at %.1f ps at %s" $name [clock_arrival $name/clk_core $corner] $corner]
  }
}

# CONSTRAINTS WITH THE TREE
# The SDC reads the clocks as propagated now, and the port budgets count from the registers' mean
# clock arrival.
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
clock_report "after the tree"
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb

# REPAIR
# Slew and capacitance first, then setup and hold at both corners, each followed by legalisation.
repair_design_helper
detailed_placement
estimate_parasitics -placement

# LANE-ROW CROSSINGS
# The nets that the slew repair left whole across the lane row get their buffer in a channel here,
# so that timing repair and global route see the wires that they will have. The placement estimate
# reads these nets low (see CROSSING_ESTIMATE_FACTOR).
source $::env(TOP_FLOW_DIR)/crossings.tcl
buffer_lane_crossings cts $::env(CROSSING_SLEW_TARGET_PS) $::env(CROSSING_ESTIMATE_FACTOR)
detailed_placement
estimate_parasitics -placement

# A hold repair that runs out of buffers (RSZ-0060) stops here and leaves the rest to global
# route's own repair; the log says so.
if {[catch {repair_timing_helper} message]} {
  puts "post_cts: timing repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

clock_report "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wns
report_tns
report_worst_slack -min
report_tns -min
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end
}
