# ROUTED TIMING
# The routed top at one corner, with the parasitics that the final report extracted and the clocks
# propagated through the built tree.
set corner $::env(TIMING_CORNER)
set kit $::env(KIT_DIR)

read_db $::env(TOP_ODB)
foreach library [lsort [lsearch -all -inline -not [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${corner}_nldm_2*] *_250407*]] {
  read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(LANE_VIEW_DIR)/mimodet_lane_[string tolower $corner].lib
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_spef $::env(TOP_SPEF)

# SUMMARY
report_units
report_wns
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCKS
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "mimodet_lane"} {
    puts -nonewline "[$inst getName]/clk_core "
    report_arrival [$inst getName]/clk_core
  }
}

# The spread of the rising clock at the top's own registers, the lanes and memories aside, in ps.
sta::worst_slack_cmd max
set spread {}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    dict for {scene time} $corners {
      set time [sta::time_sta_ui $time]
      if {[dict exists $spread $clock]} {
        lassign [dict get $spread $clock] low high count sum
        dict set spread $clock [list [expr {min($low, $time)}] [expr {max($high, $time)}] [incr count] \
          [expr {$sum + $time}]]
      } else {
        dict set spread $clock [list $time $time 1 $time]
      }
    }
  }
}
dict for {clock item} $spread {
  lassign $item low high count sum
  puts [format "register clock %s: %d pins, %.1f to %.1f ps, mean %.1f ps" $clock $count $low $high \
    [expr {$sum / $count}]]
}

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -sort_by_slack
report_checks -path_delay max -fields {slew cap fanout} -digits 1
foreach group {clk_core clk_ingress} {
  report_checks -path_delay max -path_group $group -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay max -path_group $group -fields {slew cap fanout} -digits 1
}
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 1
