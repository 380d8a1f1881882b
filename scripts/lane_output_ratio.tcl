# Runs in sta with one corner and one output load; lane_output_ratio.sh gives the settings in the
# environment.
# RATIO_SIDE lane: the lane's routed netlist, its early arrival at each output with the constraints'
# derates. RATIO_SIDE view: the lane's timing view in a wrapper, its early arrival at each output
# without derate, as a parent times it for hold through the view's clock tree path and arcs.
proc setting {name} {
  if {![info exists ::env($name)]} {
    error "lane_output_ratio: setting $name is missing"
  }
  return $::env($name)
}
set corner [setting RATIO_CORNER]
set side [setting RATIO_SIDE]
set load [setting RATIO_LOAD_FF]

# DESIGN
if {$side eq "lane"} {
  set kit [setting KIT_DIR]
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach vt {LVT RVT SLVT} {
      set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        error "lane_output_ratio: no single $group $vt library for $corner in $kit"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty $kit/lib/NLDM/fakeram_256x64.lib
  read_verilog [setting LANE_NETLIST]
  link_design mimodet_lane
  read_spef [setting LANE_SPEF]

  # The ports keep no driving cell, as in the views.
  rename ::sta::set_driving_cell ::sta::sdc_set_driving_cell
  proc ::sta::set_driving_cell {args} {}
  rename ::set_driving_cell {}
  interp alias {} ::set_driving_cell {} ::sta::set_driving_cell
  # The outputs take the session's load before the constraints time anything: the constraints'
  # clock means time the lane, and a later set_load leaves the reduced wires of the ports at the
  # load they were first timed with (the net keeps its total capacitance).
  set_load $load [all_outputs]
  rename ::sta::set_load ::sta::sdc_set_load
  proc ::sta::set_load {args} {}
  rename ::set_load {}
  interp alias {} ::set_load {} ::sta::set_load
  set ::clock_tree_built 1
  read_sdc [setting LANE_SDC]
  set_propagated_clock [all_clocks]
  set path_side min
} elseif {$side eq "view"} {
  read_liberty [setting LANE_VIEW]
  read_verilog [setting RATIO_WRAPPER]
  link_design ratio_wrapper
  set_load $load [all_outputs]
  create_clock -name clk_core -period 1000 [get_ports clk_core]
  set_output_delay 0 -clock clk_core [all_outputs]
  set_propagated_clock [all_clocks]
  set path_side min
} else {
  error "lane_output_ratio: unknown side $side"
}
set_input_transition [setting RATIO_CLOCK_SLEW_PS] [get_ports clk_core]

# ARRIVALS
# At each output, rising and falling, at the session's load (fF).
set outputs [lmap port [all_outputs] {get_full_name $port}]
if {![llength $outputs]} {
  error "lane_output_ratio: no outputs"
}
set count 0
foreach port $outputs {
  foreach edge {rise fall} {
    set paths [find_timing_paths -path_delay $path_side -${edge}_to [get_ports $port] -group_path_count 1 \
                 -endpoint_path_count 1]
    if {[llength $paths] != 1} continue
    set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
    puts [format "ARRIVAL %s %s %s %.2f" $port $edge $load $arrival]
    incr count
  }
}
puts "LANE OUTPUT RATIO $side $corner $load fF: $count arrivals"
