# PLACED TIMING
# The placed top at one corner, with parasitics estimated from placement and the flow's own SDC.
set corner $::env(TIMING_CORNER)
set kit $::env(KIT_DIR)

read_db $::env(TOP_ODB)
foreach library [lsort [lsearch -all -inline -not [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${corner}_nldm_2*] *_250407*]] {
  read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(LANE_VIEW_DIR)/mimodet_lane_[string tolower $corner].lib
read_sdc $::env(TOP_SDC)
source $kit/setRC.tcl
estimate_parasitics -placement

# SUMMARY
report_units
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -sort_by_slack
report_checks -path_delay max -fields {slew cap fanout} -digits 1
foreach group {clk_core clk_ingress} {
  report_checks -path_delay max -path_group $group -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay max -path_group $group -fields {slew cap fanout} -digits 1
}
report_checks -path_delay min -group_path_count 5 -format end
