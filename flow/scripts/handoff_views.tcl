# CORNER
# One corner is loaded in each session, so the timing view carries only that corner's arcs.
set corner $::env(VIEW_CORNER)
set kit $::env(KIT_DIR)
set name [string tolower $corner]

foreach library [lsort [lsearch -all -inline -not [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${corner}_nldm_2*] *_250407*]] {
  read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(VIEW_LANE_DIR)/mimodet_lane_$name.lib
read_db $::env(VIEW_ODB)
set cell [[ord::get_db_block] getName]
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The constraints are read as the flow reads them, with the test pins free, so that the view holds
# the arcs of both modes. The view is written without driving cells, because write_timing_model
# counts a port's driving cell into every arc and the parent drives the ports with its own cells.
rename ::sta::set_driving_cell ::sta::sdc_set_driving_cell
proc ::sta::set_driving_cell {args} {}
rename ::set_driving_cell {}
interp alias {} ::set_driving_cell {} ::sta::set_driving_cell
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# CLOCK TO OUTPUT
# The latest arrival at an output, over the path groups of both clocks.
report_checks -path_delay max -group_path_count 1 -format end
set arrival 0.0
foreach path [find_timing_paths -path_delay max -to [all_outputs]] {
  set arrival [expr {max($arrival, [get_property [lindex [get_property $path points] end] arrival])}]
}
puts [format "views: %s clock to output %.1f ps" $corner $arrival]

write_timing_model -library_name ${cell}_$name -cell_name $cell $::env(VIEW_DIR)/${cell}_$name.lib
