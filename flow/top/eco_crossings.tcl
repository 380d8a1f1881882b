# Read by the ECO on the routed top, on the extracted wires, ahead of its slew repair.
source $::env(TOP_FLOW_DIR)/crossings.tcl
buffer_lane_crossings eco $::env(CROSSING_SLEW_TARGET_PS) 1.0
source $::env(TOP_FLOW_DIR)/legalise.tcl
