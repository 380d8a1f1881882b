# Runs in sta with one corner loaded. The settings come from the environment, as flat_timing.sh
# gives them.
proc setting {name} {
  if {![info exists ::env($name)]} {
    error "flat_timing: setting $name is missing"
  }
  return $::env($name)
}

set corner [setting FLAT_CORNER]
set kit [setting KIT_DIR]
set parasitics [expr {[setting FLAT_PARASITICS] eq "1"}]
set lanes [setting FLAT_LANES]
set propagated [expr {[setting FLAT_PROPAGATED] eq "1"}]

# LIBRARIES
# The platform's own releases of each group. The kit also holds a later SIMPLE release for RVT at
# FF, which the flow does not read. The sequential ones come from the wrapper's mended copy.
set libraries {}
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  set folder [expr {$group eq "SEQ" ? [setting FLAT_SEQUENTIAL_DIR] : "$kit/lib/NLDM"}]
  foreach vt {LVT RVT SLVT} {
    set found [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      error "flat_timing: no single $group $vt library for $corner in $kit"
    }
    lappend libraries {*}$found
  }
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib

# NETLISTS
# The lane's netlist is read first, so that the top's instances of it link to its gates.
puts "FLAT TIMING: linking"
read_verilog [setting LANE_NETLIST]
read_verilog [setting TOP_NETLIST]
link_design mimodet
puts "FLAT TIMING: linked"
foreach lane $lanes {
  set instance [get_cells -quiet $lane]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "mimodet_lane"} {
    error "flat_timing: no lane instance $lane in the top"
  }
}
puts "FLAT TIMING: [llength [get_cells -hierarchical *]] instances"

# PARASITICS
# The top's SPEF, then the lane's once for each copy under that copy's path.
if {$parasitics} {
  read_spef [setting TOP_SPEF]
  foreach lane $lanes {
    read_spef -path $lane [setting LANE_SPEF]
  }
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.(.*)} $annotation \
          -> count listed partial loads]} {
    error "flat_timing: cannot read the parasitic annotation report"
  }
  set drivers [lmap line [split $listed \n] {
    if {[string trim $line] eq ""} continue
    string trim $line
  }]
  if {[llength $drivers] != $count} {
    error "flat_timing: the annotation report lists [llength $drivers] of $count unannotated drivers"
  }

  # An output pin that is connected to no net (the clock tree's dummy loads) drives no wire, so
  # there is nothing to extract for it. Every other unannotated driver is a miss.
  set open 0
  set missing {}
  foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] in {NULL {}}} {
      incr open
    } else {
      lappend missing $name
    }
  }
  puts "Found $count unannotated drivers, $open of them outputs connected to no net."
  foreach name $missing {
    puts " $name"
  }
  puts "Found $partial partially unannotated drivers.[string trimright $loads]"
  if {![llength $missing] && $partial == 0} {
    puts "FLAT TIMING: every net annotated"
  }
}

# CLOCKS
# Once the trees are built, the port budgets count from their mean arrival, as at sign-off.
if {$propagated} {
  set ::clock_tree_built 1
}

# PORT BUDGETS
# Sign-off times the top with the lanes as timing views, so the top's port budgets count from the
# register nearest the mean clock arrival of the top's own registers, the memories left out. Read
# flat, the lanes' registers would join that mean, since most registers are theirs and their clocks
# arrive earlier, and the top's inputs would be timed against budgets that the top is not signed off
# with. The wrapper therefore gives the SDC top_mean_arrival in place of at_mean_arrival. It keeps
# the sign-off helper's rule, on the top's own registers, and reports the mean of every register
# beside it.
set memories {fakeram_256x64}
proc top_mean_arrival {clock} {
  global lanes memories
  set name [get_name [get_clocks $clock]]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach other [all_clocks] {
      if {![$other is_virtual] && ![$other is_propagated]} {
        set_propagated_clock $other
      }
    }
  }
  if {![[sta::find_clock $name] is_propagated]} {
    puts "FLAT TIMING: port budgets of $name count from the ideal clock"
    return [list -clock $name]
  }
  set latencies [::clock_arrival::latencies $memories]
  if {![dict exists $latencies $name]} {
    error "flat_timing: $name reaches no register"
  }
  set own {}
  set own_sum 0.0
  set every_sum 0.0
  dict for {pin corners} [dict get $latencies $name] {
    set time [lindex [dict values $corners] 0]
    set every_sum [expr {$every_sum + $time}]
    if {[lindex [split [get_full_name $pin] /] 0] in $lanes} continue
    lappend own $pin
    set own_sum [expr {$own_sum + $time}]
  }
  if {![llength $own]} {
    error "flat_timing: $name reaches no register of the top"
  }
  set mean [expr {$own_sum / [llength $own]}]
  set every [expr {$every_sum / [dict size [dict get $latencies $name]]}]

  set ranked {}
  foreach pin $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set time [lindex [dict values [dict get $rising $name]] 0]
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin $time]
  }
  if {![llength $ranked]} {
    error "flat_timing: $name reaches every register of the top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label pin time
  puts [format "FLAT TIMING: port budgets of %s count from %s at %.1f ps, the mean of the top's %d registers %.1f ps (of all %d registers %.1f ps)" \
    $name $label [expr {$time * 1e12}] [llength $own] [expr {$mean * 1e12}] \
    [dict size [dict get $latencies $name]] [expr {$every * 1e12}]]
  return [list -clock $name -reference_pin $pin]
}

# CONSTRAINTS
puts "FLAT TIMING: reading constraints"
read_sdc [setting TOP_SDC]
puts "FLAT TIMING: constraints read"
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# CLOCK CROSSINGS
# A path from one clock to another must end on a path delay of the SDC. One that is timed on the
# clocks' edges would be checked against a cycle relation that asynchronous clocks do not have.
set edge_timed 0
set bounded 0
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch eq $capture} continue
    foreach side {max min} {
      set ends [find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count 100000 \
                  -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_path_delay]} {
          incr bounded
        } else {
          incr edge_timed
          puts "FLAT TIMING: [get_name $launch] to [get_name $capture] timed on edges ($side) at [get_full_name [$end pin]]"
        }
      }
    }
  }
}
puts "FLAT TIMING: $edge_timed paths between clocks timed on their edges, $bounded on path delays"

# RESULTS
# Slack in ps. A side with no timed path gives no figure, which the wrapper counts as a miss.
proc figure {value} {
  if {abs($value) > 1e6} {
    return none
  }
  return [format %.1f [expr {$value * 1e12}]]
}

set setup_wns [figure [sta::worst_slack_cmd max]]
set setup_tns [figure [sta::total_negative_slack_cmd max]]
set hold_wns [figure [sta::worst_slack_cmd min]]
set hold_tns [figure [sta::total_negative_slack_cmd min]]

check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_checks -path_delay max -through [get_pins u_lane*/*] -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -through [get_pins u_lane*/*] -group_path_count 5 -endpoint_path_count 1 -format end

# Hold inside the lanes, from a lane's register to a register of the same lane, and at the boundary,
# through a lane's port. The overall figures above hold both; these say where the worst one lies.
set lane_hold none
set lane_hold_at ""
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  dict lappend data_pins [lindex [split $name /] 0] $pin
}
foreach lane $lanes {
  if {![dict exists $data_pins $lane]} {
    error "flat_timing: no register data pins in $lane"
  }
  set ends [find_timing_paths -path_delay min -to [dict get $data_pins $lane] -group_path_count 1000000 \
              -endpoint_path_count 1]
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    if {![string match $lane/* $start]} continue
    set slack [format %.1f [get_property $end slack]]
    if { ($lane_hold eq "none" || $slack < $lane_hold)} {
      set lane_hold $slack
      set lane_hold_at "$start to [get_full_name [get_property $end endpoint]]"
    }
  }
}
set boundary_hold none
set boundary_ends [find_timing_paths -path_delay min -through [get_pins u_lane*/*] -group_path_count 1 -endpoint_path_count 1]
if {[llength $boundary_ends]} {
  set boundary_hold [format %.1f [get_property [lindex $boundary_ends 0] slack]]
}
puts "FLAT TIMING: worst hold inside a lane $lane_hold ps ($lane_hold_at), through a lane's port $boundary_hold ps"

puts "FLAT TIMING RESULT $corner setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns lane_hold_wns $lane_hold boundary_hold_wns $boundary_hold"
