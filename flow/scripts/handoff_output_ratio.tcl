# Runs in sta with one corner and one output load; handoff_output_ratio.sh gives the settings in the
# environment.
# RATIO_SIDE flat: the top's routed netlist with the lane's linked in and both levels' parasitics,
# its early arrival at each output with the constraints' derates. RATIO_SIDE view: the top's timing
# view in a wrapper, its early arrival at each output without derate, as a parent times it for hold.
proc setting {name} {
  if {![info exists ::env($name)]} {
    error "handoff_output_ratio: setting $name is missing"
  }
  return $::env($name)
}
set corner [setting RATIO_CORNER]
set side [setting RATIO_SIDE]
set load [setting RATIO_LOAD_FF]

# DESIGN
if {$side eq "flat"} {
  set kit [setting KIT_DIR]
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach vt {LVT RVT SLVT} {
      set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        error "handoff_output_ratio: no single $group $vt library for $corner in $kit"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty $kit/lib/NLDM/fakeram_256x64.lib

  # The lane's netlist is read first, so that the top's instances of it link to its gates.
  read_verilog [setting LANE_NETLIST]
  read_verilog [setting TOP_NETLIST]
  link_design mimodet
  set lanes [lmap cell [get_cells *] {
    if {[get_property $cell ref_name] ne "mimodet_lane"} continue
    get_full_name $cell
  }]
  if {![llength $lanes]} {
    error "handoff_output_ratio: no lane instance in the top"
  }
  read_spef [setting TOP_SPEF]
  foreach lane $lanes {
    read_spef -path $lane [setting LANE_SPEF]
  }
  puts "handoff_output_ratio: [llength $lanes] lanes with their parasitics"

  # The ports keep no driving cell, as in the views.
  rename ::sta::set_driving_cell ::sta::sdc_set_driving_cell
  proc ::sta::set_driving_cell {args} {}
  rename ::set_driving_cell {}
  interp alias {} ::set_driving_cell {} ::sta::set_driving_cell
  # The outputs take the session's load before the constraints time anything: the constraints'
  # clock means time the top, and a later set_load leaves the reduced wires of the ports at the
  # load they were first timed with.
  set_load $load [all_outputs]
  rename ::sta::set_load ::sta::sdc_set_load
  proc ::sta::set_load {args} {}
  rename ::set_load {}
  interp alias {} ::set_load {} ::sta::set_load
  set ::clock_tree_built 1
  read_sdc [setting TOP_SDC]
  set_propagated_clock [all_clocks]
} elseif {$side eq "view"} {
  read_liberty [setting TOP_VIEW]
  read_verilog [setting RATIO_WRAPPER]
  link_design ratio_wrapper
  set_load $load [all_outputs]

  # Both clocks get the same waveform and every output a zero delay on each, so that every path
  # launches at time zero whichever clock captures it.
  foreach clock {clk_core clk_ingress} {
    create_clock -name $clock -period 1000 [get_ports $clock]
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
  }
  set_propagated_clock [all_clocks]
} else {
  error "handoff_output_ratio: unknown side $side"
}
set_input_transition [setting RATIO_CLOCK_SLEW_PS] [get_ports {clk_core clk_ingress}]

# ARRIVALS
# At each output, rising and falling, at the session's load (fF).
set outputs [lmap port [all_outputs] {get_full_name $port}]
if {![llength $outputs]} {
  error "handoff_output_ratio: no outputs"
}
set count 0
foreach port $outputs {
  foreach edge {rise fall} {
    # One path for each clock that captures at the port, of which the earliest counts.
    set paths [find_timing_paths -path_delay min -${edge}_to [get_ports $port] -group_path_count 1 \
                 -endpoint_path_count 1]
    if {![llength $paths]} continue
    set arrival [tcl::mathfunc::min {*}[lmap path $paths {
      get_property [lindex [get_property $path points] end] arrival
    }]]
    puts [format "ARRIVAL %s %s %s %.2f" $port $edge $load $arrival]
    incr count
  }
}
puts "TOP OUTPUT RATIO $side $corner $load fF: $count arrivals"
