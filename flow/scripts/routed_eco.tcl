# Runs as the fill step's POST hook on the routed database and writes 6_1_fill.odb in its place.
# The repairs before detailed routing time the wires from the global route. On the routed top, long
# repeater nets came out far slower once extracted, so the last slew, setup and hold misses are
# repaired here on the extracted wires, and only the nets that the repair touches are routed again.

# THREADS
# The timing engine searches arrivals in one thread here. With the 14 threads of the routing
# stages, its first search on the routed top stopped the session (signal 11, then signal 6 in a
# second try) in sta::ArrivalVisitor::enqueueRefPinInputDelays, where the port budgets' input
# delays with -reference_pin are seeded; with one thread the same database and constraints timed
# through. Timing results do not depend on the thread count, and the detailed router keeps the
# session's count (ord::thread_count).
sta::set_thread_count 1

# CELLS
# The fill step, in which this hook runs, bars no cell by itself. Without this the repair took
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
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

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
# With ECO_ROUTE_ALL = 1 every signal net is then routed again in full from its guides. The router
# on a routed database takes the first route's wires and access points as they stand, and in run
# release-2.0-attempt-1 it stopped at the start of its first pass on the SE pin of a scan flop that
# the top's ECO had not changed, with no new or resized cell beside it (DRT-1231, no access point).
# It stopped on the same pin after that pin's net had lost its wires, and again after a fresh pin
# access of the whole top, which found access points for every pin. The placement before the ECO
# had routed clean from its guides in the route stage, so the top's ECO routes the same way: the
# guides stay, the wires go. Without it only the nets that the ECO changed are routed again.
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
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$route_args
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
