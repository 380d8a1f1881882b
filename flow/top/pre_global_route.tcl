source $::env(TOP_FLOW_DIR)/legalise.tcl
