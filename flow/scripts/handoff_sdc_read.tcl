# READ BACK
# The written constraints with nothing but the netlist and the views, as a chip-level timer reads them.
set corner $::env(SDC_CORNER)
set kit $::env(KIT_DIR)

foreach library [lsort [lsearch -all -inline -not [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${corner}_nldm_2*] *_250407*]] {
  read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
if {$::env(SDC_LANE_DIR) ne ""} {
  read_liberty $::env(SDC_LANE_DIR)/mimodet_lane_[string tolower $corner].lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)
puts "handoff: reading $::env(SDC_OUT)"
read_sdc $::env(SDC_OUT)
puts "handoff: read [llength [all_clocks]] clocks, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs"
